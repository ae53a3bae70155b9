-- SIZES
-- The 24-bit PSN, the 64-bit bitmap and the 2^23 half range are scaled to 16,
-- 4 and 8 under the same rules. Peer invalidate and reinstall are left out.
const
  PSN_COUNT: 16;
  WINDOW: 4;                -- receive bitmap bits, bit 0 included
  HALF: 8;                  -- d at or above this is behind the window
  SEND_WINDOW: 5;           -- one more than WINDOW, so that outside-window verdicts occur
  PATH_DEPTH: 2;
  SLOW_DEPTH: 1;
  INJECT_DEPTH: 2;

type
  Psn: 0..PSN_COUNT-1;
  Distance: 0..PSN_COUNT-1;
  BitIndex: 0..WINDOW-1;
  Offset: 0..SEND_WINDOW-1;
  Count: 0..SEND_WINDOW;
  PathIndex: 0..1;
  PathSlot: 0..PATH_DEPTH-1;
  InjectSlot: 0..INJECT_DEPTH-1;

  Code: enum { NEW, DUPLICATE, OUTSIDE };
  InjectKind: enum { INSTALL, RESUBMIT };
  Disposal: enum { RESEND, DROP };

  Entry: record
    valid: boolean;
    expected: Psn;
    bitmap: array [BitIndex] of boolean;
  end;

  Path: record
    count: 0..PATH_DEPTH;
    psn: array [PathSlot] of Psn;
  end;

  Injected: record
    kind: InjectKind;
    psn: Psn;
  end;

-- STATE
-- Every PSN below is kept relative to the sender's oldest unacknowledged PSN,
-- because every rule depends only on PSN differences. Advancing the sender
-- therefore subtracts one from every stored PSN, which folds the 16
-- rotations of a state into one and still wraps stale PSNs below zero.
var
  entry: Entry;

  outstanding: Count;                      -- sent and not yet acknowledged
  received: array [Offset] of boolean;     -- PSN has had its new verdict
  acked: array [Offset] of boolean;        -- verdict seen by the sender

  path: array [PathIndex] of Path;

  slowCount: 0..SLOW_DEPTH;
  slow: array [0..SLOW_DEPTH-1] of Psn;

  installSent: boolean;
  injectCount: 0..INJECT_DEPTH;
  inject: array [InjectSlot] of Injected;

-- HELPERS
function Minus(a: Psn; b: Psn): Distance;
begin
  return (a + PSN_COUNT - b) % PSN_COUNT;
end;

-- The sender sends no new PSN while a packet in the network or held by
-- firmware is HALF - 1 behind, which stands for the maximum packet lifetime.
-- Without it a stale copy wraps round and is classified again.
function YoungEnough(psn: Psn): boolean;
var age: Distance;
begin
  age := Minus(outstanding, psn);
  return age >= 1 & age < HALF;
end;

function AllYoung(): boolean;
begin
  for p: PathIndex do
    for i: PathSlot do
      if i < path[p].count & !YoungEnough(path[p].psn[i]) then
        return false;
      end;
    end;
  end;
  for i: 0..SLOW_DEPTH-1 do
    if i < slowCount & !YoungEnough(slow[i]) then
      return false;
    end;
  end;
  for i: InjectSlot do
    if i < injectCount & inject[i].kind = RESUBMIT & !YoungEnough(inject[i].psn) then
      return false;
    end;
  end;
  return true;
end;

function FirstMissing(): Count;
var i: Count;
begin
  i := 0;
  while i < outstanding & received[i] do
    i := i + 1;
  end;
  return i;
end;

procedure PathPush(p: PathIndex; psn: Psn);
begin
  path[p].psn[path[p].count] := psn;
  path[p].count := path[p].count + 1;
end;

procedure PathPop(p: PathIndex);
begin
  for i: PathSlot do
    if i + 1 < path[p].count then
      path[p].psn[i] := path[p].psn[i + 1];
    end;
  end;
  path[p].count := path[p].count - 1;
  undefine path[p].psn[path[p].count];
end;

procedure InjectPush(kind: InjectKind; psn: Psn);
begin
  inject[injectCount].kind := kind;
  if kind = RESUBMIT then
    inject[injectCount].psn := psn;
  end;
  injectCount := injectCount + 1;
end;

-- SCOREBOARD
-- Checks one verdict against what the sender has sent and the receiver has
-- already accepted, then returns the acknowledgement.
procedure Score(psn: Psn; code: Code);
var age: Distance;
var offset: Offset;
begin
  age := Minus(outstanding, psn);
  assert age >= 1 & age <= HALF "packet outlived the PSN half range";

  if age > outstanding then
    assert code = DUPLICATE "acknowledged PSN not reported duplicate";
    return;
  end;

  offset := outstanding - age;
  switch code
  case NEW:
    assert !received[offset] "PSN delivered twice";
    received[offset] := true;
    acked[offset] := true;
  case DUPLICATE:
    assert received[offset] "duplicate verdict for a PSN never delivered";
    acked[offset] := true;
  case OUTSIDE:
    assert !received[offset] "outside-window verdict for a delivered PSN";
    assert offset >= FirstMissing() + WINDOW "PSN inside the window reported outside";
  end;
end;

-- RECEIVER
procedure Classify(psn: Psn);
var d: Distance;
var run: 1..WINDOW;
var shifted: array [BitIndex] of boolean;
begin
  d := Minus(psn, entry.expected);

  if d = 0 then
    Score(psn, NEW);

    -- advance past the run of received PSNs
    run := 1;
    while run < WINDOW & entry.bitmap[run] do
      run := run + 1;
    end;
    for i: BitIndex do
      if i + run < WINDOW then
        shifted[i] := entry.bitmap[i + run];
      else
        shifted[i] := false;
      end;
    end;
    entry.bitmap := shifted;
    entry.expected := (entry.expected + run) % PSN_COUNT;

  elsif d < WINDOW then
    if entry.bitmap[d] then
      Score(psn, DUPLICATE);
    else
      Score(psn, NEW);
      entry.bitmap[d] := true;
    end;

  elsif d < HALF then
    Score(psn, OUTSIDE);

  else
    Score(psn, DUPLICATE);
  end;
end;

-- A data header on the header stream. A miss queues a slow-path request.
procedure Header(psn: Psn);
begin
  if entry.valid then
    Classify(psn);
  else
    slow[slowCount] := psn;
    slowCount := slowCount + 1;
  end;
end;

function HeaderAccepted(): boolean;
begin
  return entry.valid | slowCount < SLOW_DEPTH;
end;

-- SENDER
ruleset p: PathIndex do
  rule "send new PSN"
    outstanding < SEND_WINDOW & path[p].count < PATH_DEPTH & AllYoung()
  ==>
  begin
    received[outstanding] := false;
    acked[outstanding] := false;
    PathPush(p, outstanding);
    outstanding := outstanding + 1;
  end;

  ruleset offset: Offset do
    rule "retransmit"
      offset < outstanding & path[p].count < PATH_DEPTH
    ==>
    begin
      PathPush(p, offset);
    end;
  end;
end;

rule "take acknowledgement"
  outstanding > 0 & acked[0]
==>
begin
  for i: Offset do
    if i + 1 < outstanding then
      received[i] := received[i + 1];
      acked[i] := acked[i + 1];
    end;
  end;
  outstanding := outstanding - 1;
  undefine received[outstanding];
  undefine acked[outstanding];

  -- rebase every stored PSN
  if entry.valid then
    entry.expected := (entry.expected + PSN_COUNT - 1) % PSN_COUNT;
  end;
  for p: PathIndex do
    for i: PathSlot do
      if i < path[p].count then
        path[p].psn[i] := (path[p].psn[i] + PSN_COUNT - 1) % PSN_COUNT;
      end;
    end;
  end;
  for i: 0..SLOW_DEPTH-1 do
    if i < slowCount then
      slow[i] := (slow[i] + PSN_COUNT - 1) % PSN_COUNT;
    end;
  end;
  for i: InjectSlot do
    if i < injectCount & inject[i].kind = RESUBMIT then
      inject[i].psn := (inject[i].psn + PSN_COUNT - 1) % PSN_COUNT;
    end;
  end;
end;

-- NETWORK
ruleset p: PathIndex do
  rule "deliver"
    path[p].count > 0 & HeaderAccepted()
  ==>
  var psn: Psn;
  begin
    psn := path[p].psn[0];
    PathPop(p);
    Header(psn);
  end;

  rule "lose"
    path[p].count > 0
  ==>
  begin
    PathPop(p);
  end;

  ruleset q: PathIndex do
    rule "duplicate"
      path[p].count > 0 & path[q].count < PATH_DEPTH
    ==>
    begin
      PathPush(q, path[p].psn[0]);
    end;
  end;
end;

-- FIRMWARE
-- Firmware installs the peer once, at the connection's initial PSN, and never
-- again for a later miss of the same peer, because the valid-way mask in the
-- slow-path request does not yet show an install in flight.
ruleset disposal: Disposal do
  rule "firmware takes a miss"
    slowCount > 0 &
    injectCount + (installSent ? 0 : 1) + (disposal = RESEND ? 1 : 0) <= INJECT_DEPTH
  ==>
  var psn: Psn;
  begin
    psn := slow[0];
    slowCount := 0;
    undefine slow[0];

    if !installSent then
      InjectPush(INSTALL, 0);
      installSent := true;
    end;
    if disposal = RESEND then
      InjectPush(RESUBMIT, psn);
    end;
  end;
end;

rule "firmware header"
  injectCount > 0 & HeaderAccepted()
==>
var head: Injected;
begin
  head := inject[0];
  for i: InjectSlot do
    if i + 1 < injectCount then
      inject[i] := inject[i + 1];
    end;
  end;
  injectCount := injectCount - 1;
  undefine inject[injectCount];

  if head.kind = INSTALL then
    entry.valid := true;
    entry.expected := 0;
    for i: BitIndex do
      entry.bitmap[i] := false;
    end;
  else
    Header(head.psn);
  end;
end;

startstate
begin
  undefine entry;
  entry.valid := false;
  outstanding := 0;
  undefine received;
  undefine acked;
  for p: PathIndex do
    path[p].count := 0;
    undefine path[p].psn;
  end;
  slowCount := 0;
  undefine slow;
  installSent := false;
  injectCount := 0;
  undefine inject;
end;

-- PROPERTIES
invariant "bitmap bit 0 clear"
  entry.valid -> !entry.bitmap[0];

invariant "entry matches the PSNs received"
  entry.valid ->
    (Minus(entry.expected, 0) = FirstMissing() &
     forall i: BitIndex do
       i > 0 ->
         (entry.bitmap[i] =
           (FirstMissing() + i < outstanding & received[FirstMissing() + i]))
     end);

invariant "nothing received before install"
  !entry.valid -> forall i: Offset do i < outstanding -> !received[i] end;

liveness "every sent PSN is acknowledged"
  outstanding = 0;
