-- SIZES
-- At the smallest size at which requests collide the model passed 30 million
-- states without finishing, so it is cut further. It leaves out:
--   * more than one partition and bank, so crossbar arbitration is not checked
--     and the bank serves hits in arrival order
--   * the bitmap and the outside range (PSN modulo 2, one-bit window), which
--     the message model checks
--   * credit (held at 0) and message sequences beyond modulo 2
--   * request FIFO entries beyond one, ring slots beyond three, and peer
--     installs and invalidates beyond the free ring slots
--   * peer 0 in way 1, peer 2 in way 1, invalidates in set 1, operations on
--     queue 1, and duplicate or wrong-queue headers from peers 1 and 2
--   * verdict_ready low, reset, the sweep and BIST
-- At this size the 2-entry output queues also keep both write buffers from
-- filling, so the write-buffer room checks never hold a read.
const
  PEER_COUNT: 3;            -- peers 0 and 1 share set 0, peer 2 is in set 1
  SET_COUNT: 2;
  WAY_COUNT: 2;
  QUEUE_COUNT: 2;           -- both queues in the one bank
  PSN_COUNT: 2;
  WINDOW: 1;
  HALF: 1;
  SEQUENCE_COUNT: 2;
  CREDIT_MIN: 0;
  CREDIT_MAX: 0;
  WRITE_SEQUENCE: 1;        -- value set by a queue write
  WRITE_CREDIT: 0;
  VBUF_DEPTH: 3;
  FIFO_DEPTH: 1;
  WB_DEPTH: 2;
  SKID_DEPTH: 2;
  MISS_DEPTH: 2;
  BANK_WB_DEPTH: 2;

type
  Peer: 0..PEER_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Queue: 0..QUEUE_COUNT-1;
  Psn: 0..PSN_COUNT-1;
  BitIndex: 0..WINDOW-1;
  Sequence: 0..SEQUENCE_COUNT-1;
  Credit: CREDIT_MIN..CREDIT_MAX;
  Slot: 0..VBUF_DEPTH-1;

  Kind: enum { LOOKUP, INSTALL, INVALIDATE, QUEUE_WRITE, CREDIT_ADD };
  Code: enum { NEW, DUPLICATE, MISS, CONFIG_DONE, MALFORMED };

  Entry: record
    valid: boolean;
    peer: Peer;             -- stands for the tag
    expected: Psn;
    bitmap: array [BitIndex] of boolean;
    pointer: Queue;
  end;
  SetWays: array [Way] of Entry;
  Table: array [SetIndex] of SetWays;
  Mask: array [Way] of boolean;

  Result: record
    hit: boolean;
    way: Way;
    entry: Entry;
    mask: Mask;
  end;

  QueueState: record
    sequence: Sequence;
    credit: Credit;
  end;
  Bank: array [Queue] of QueueState;

  Request: record
    kind: Kind;
    peer: Peer;
    set: SetIndex;
    way: Way;
    psn: Psn;
    queue: Queue;
    slot: Slot;
  end;

  Verdict: record
    code: Code;
    sequence: Sequence;
    credit: Credit;
    mask: Mask;
  end;

  SlotState: record
    busy: boolean;
    done: boolean;
    expect: Verdict;
  end;

  Stage: record
    valid: boolean;
    request: Request;
    forward: boolean;       -- takes the entry of the request one ahead
    result: Result;
  end;

  Output: record
    valid: boolean;
    slot: Slot;
    code: Code;
    queue: Queue;
    mask: Mask;
  end;

  Write: record
    set: SetIndex;
    way: Way;
    entry: Entry;
  end;

  Hit: record
    slot: Slot;
    code: Code;
    queue: Queue;
  end;

  Miss: record
    slot: Slot;
    mask: Mask;
  end;

  BankOp: record
    kind: Kind;             -- LOOKUP for a hit, or a queue operation
    code: Code;
    queue: Queue;
    slot: Slot;
  end;

  BankStage: record
    valid: boolean;
    op: BankOp;
    forward: boolean;
    state: QueueState;
  end;

  QueueWrite: record
    queue: Queue;
    state: QueueState;
  end;

  Barrier: record
    valid: boolean;
    issued: boolean;
    op: BankOp;
  end;

  Choice: enum { READ, FORWARD, PASS, STALL };
  LookupChoice: enum { EXPECTED, IN_WINDOW, BEHIND, WRONG_QUEUE };

var
  -- sequential reference
  referenceTable: Table;
  referenceBank: Bank;

  -- verdict ring
  ring: array [Slot] of SlotState;       -- slot 0 is the head
  ringCount: 0..VBUF_DEPTH;
  barrier: Barrier;

  -- partition
  fifo: array [0..FIFO_DEPTH-1] of Request;
  fifoCount: 0..FIFO_DEPTH;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Output;
  table: Table;
  writeBuffer: array [0..WB_DEPTH-1] of Write;
  writeCount: 0..WB_DEPTH;

  -- crossbar and slow path
  skid: array [0..SKID_DEPTH-1] of Hit;
  skidCount: 0..SKID_DEPTH;
  misses: array [0..MISS_DEPTH-1] of Miss;
  missCount: 0..MISS_DEPTH;

  -- queue bank
  q1: BankStage;
  q2: BankStage;
  bank: Bank;
  bankBuffer: array [0..BANK_WB_DEPTH-1] of QueueWrite;
  bankCount: 0..BANK_WB_DEPTH;

-- PEERS AND QUEUES
function SetOf(peer: Peer): SetIndex;
begin
  return peer = 2 ? 1 : 0;
end;

function PointerOf(peer: Peer): Queue;
begin
  return peer = 1 ? 1 : 0;
end;

function Installed(peer: Peer): boolean;
begin
  return exists w: Way do
    referenceTable[SetOf(peer)][w].valid & referenceTable[SetOf(peer)][w].peer = peer
  end;
end;

-- TABLES AND CLASSIFY
function Lookup(ways: SetWays; peer: Peer): Result;
var result: Result;
begin
  undefine result;
  result.hit := false;
  for w: Way do
    result.mask[w] := ways[w].valid;
  end;
  for w: Way do
    if !result.hit & ways[w].valid then
      if ways[w].peer = peer then
        result.hit := true;
        result.way := w;
        result.entry := ways[w];
      end;
    end;
  end;
  return result;
end;

procedure Classify(var entry: Entry; psn: Psn; var code: Code);
var d: Psn;
var run: 1..WINDOW;
begin
  d := (psn + PSN_COUNT - entry.expected) % PSN_COUNT;
  if d = 0 then
    code := NEW;
    run := 1;
    while run < WINDOW & entry.bitmap[run] do
      run := run + 1;
    end;
    for i: BitIndex do
      if i + run < WINDOW then
        entry.bitmap[i] := entry.bitmap[i + run];
      else
        entry.bitmap[i] := false;
      end;
    end;
    entry.expected := (entry.expected + run) % PSN_COUNT;
  elsif d < WINDOW then
    if entry.bitmap[d] then
      code := DUPLICATE;
    else
      code := NEW;
      entry.bitmap[d] := true;
    end;
  else
    -- d from WINDOW to HALF-1 would be outside the window, an empty range here
    code := DUPLICATE;
  end;
end;

function InstalledEntry(peer: Peer): Entry;
var entry: Entry;
begin
  entry.valid := true;
  entry.peer := peer;
  entry.expected := 0;
  for i: BitIndex do
    entry.bitmap[i] := false;
  end;
  entry.pointer := PointerOf(peer);
  return entry;
end;

function InvalidEntry(): Entry;
var entry: Entry;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

function QueueUpdate(state: QueueState; kind: Kind; code: Code): QueueState;
var next: QueueState;
begin
  next := state;
  switch kind
  case LOOKUP:
    if code = NEW then
      next.sequence := (state.sequence + 1) % SEQUENCE_COUNT;
      if state.credit > CREDIT_MIN then
        next.credit := state.credit - 1;
      end;
    end;
  case QUEUE_WRITE:
    next.sequence := WRITE_SEQUENCE;
    next.credit := WRITE_CREDIT;
  case CREDIT_ADD:
    if state.credit < CREDIT_MAX then
      next.credit := state.credit + 1;
    end;
  end;
  return next;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.peer = b.peer & a.expected = b.expected & a.pointer = b.pointer &
         forall i: BitIndex do a.bitmap[i] = b.bitmap[i] end;
end;

-- SEQUENTIAL REFERENCE AND VERDICT RING
procedure Complete(slot: Slot; code: Code; state: QueueState; mask: Mask);
begin
  assert ring[slot].busy "verdict for a free slot";
  assert !ring[slot].done "second verdict for one slot";
  assert ring[slot].expect.code = code "verdict code differs from the sequential one";
  switch code
  case NEW, DUPLICATE, CONFIG_DONE:
    assert ring[slot].expect.sequence = state.sequence "message sequence differs";
    assert ring[slot].expect.credit = state.credit "credit differs";
  case MISS:
    assert forall w: Way do ring[slot].expect.mask[w] = mask[w] end "valid-way mask differs";
  end;
  ring[slot].done := true;
  undefine ring[slot].expect;
end;

-- Dispatch runs the sequential reference on the header and keeps the
-- verdict it gives in the slot.
procedure Dispatch(var request: Request);
var slot: Slot;
var result: Result;
var code: Code;
var entry: Entry;
begin
  slot := ringCount;
  ringCount := ringCount + 1;
  request.slot := slot;
  ring[slot].busy := true;
  ring[slot].done := false;
  undefine ring[slot].expect;

  switch request.kind
  case LOOKUP:
    result := Lookup(referenceTable[request.set], request.peer);
    if !result.hit then
      ring[slot].expect.code := MISS;
      ring[slot].expect.mask := result.mask;
    elsif result.entry.pointer != request.queue then
      ring[slot].expect.code := MALFORMED;
    else
      entry := result.entry;
      Classify(entry, request.psn, code);
      referenceTable[request.set][result.way] := entry;
      referenceBank[request.queue] := QueueUpdate(referenceBank[request.queue], LOOKUP, code);
      ring[slot].expect.code := code;
      ring[slot].expect.sequence := referenceBank[request.queue].sequence;
      ring[slot].expect.credit := referenceBank[request.queue].credit;
    end;

  case INSTALL:
    referenceTable[request.set][request.way] := InstalledEntry(request.peer);
    ring[slot].done := true;
    undefine request.slot;

  case INVALIDATE:
    referenceTable[request.set][request.way] := InvalidEntry();
    ring[slot].done := true;
    undefine request.slot;

  case QUEUE_WRITE, CREDIT_ADD:
    referenceBank[request.queue] := QueueUpdate(referenceBank[request.queue], request.kind, MALFORMED);
    ring[slot].expect.code := CONFIG_DONE;
    ring[slot].expect.sequence := referenceBank[request.queue].sequence;
    ring[slot].expect.credit := referenceBank[request.queue].credit;
    barrier.valid := true;
    barrier.issued := false;
    barrier.op.kind := request.kind;
    barrier.op.queue := request.queue;
    barrier.op.slot := slot;
  end;
end;

function OlderSlotsComplete(): boolean;
begin
  return forall s: Slot do
    (ring[s].busy & s != barrier.op.slot) -> ring[s].done
  end;
end;

procedure Renumber(var slot: Slot);
begin
  assert slot > 0 "request still holds a slot that has left";
  slot := slot - 1;
end;

-- Slots are renumbered from the head whenever a verdict leaves, so that
-- states differing only in the ring position are one state.
procedure Rebase();
begin
  for s: Slot do
    if s + 1 < ringCount then
      ring[s] := ring[s + 1];
    end;
  end;
  ringCount := ringCount - 1;
  undefine ring[ringCount];
  ring[ringCount].busy := false;

  for i: 0..FIFO_DEPTH-1 do
    if i < fifoCount & fifo[i].kind = LOOKUP then
      Renumber(fifo[i].slot);
    end;
  end;
  if s1.valid & s1.request.kind = LOOKUP then
    Renumber(s1.request.slot);
  end;
  if s2.valid & s2.request.kind = LOOKUP then
    Renumber(s2.request.slot);
  end;
  if s3.valid & s3.request.kind = LOOKUP then
    Renumber(s3.request.slot);
  end;
  if s4.valid then
    Renumber(s4.slot);
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skidCount then
      Renumber(skid[i].slot);
    end;
  end;
  for i: 0..MISS_DEPTH-1 do
    if i < missCount then
      Renumber(misses[i].slot);
    end;
  end;
  if q1.valid then
    Renumber(q1.op.slot);
  end;
  if q2.valid then
    Renumber(q2.op.slot);
  end;
  if barrier.valid then
    Renumber(barrier.op.slot);
  end;
end;

-- PARTITION ISSUE
-- Every request in S2 or S3 counts as a pending write of its set, because its
-- outcome is known only after classify.
function StageConflict(stage: Stage; peer: Peer): boolean;
begin
  return stage.valid & stage.request.set = SetOf(peer);
end;

function SetConflict(peer: Peer): boolean;
begin
  if StageConflict(s2, peer) | StageConflict(s3, peer) then
    return true;
  end;
  for i: 0..WB_DEPTH-1 do
    if i < writeCount then
      if writeBuffer[i].set = SetOf(peer) then
        return true;
      end;
    end;
  end;
  return false;
end;

function LookupsInFlight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if s2.valid & s2.request.kind = LOOKUP then count := count + 1; end;
  if s3.valid & s3.request.kind = LOOKUP then count := count + 1; end;
  if s4.valid then count := count + 1; end;
  return count;
end;

function OutputRoom(): boolean;
begin
  return LookupsInFlight() + 1 <= SKID_DEPTH - skidCount &
         LookupsInFlight() + 1 <= MISS_DEPTH - missCount;
end;

-- Output room is checked first and for forwarded lookups too, because the
-- read stages never stall and SRAM read data is valid for one cycle only.
function PartitionChoice(): Choice;
begin
  if !s1.valid then
    return STALL;
  end;
  if s1.request.kind != LOOKUP then
    return PASS;
  end;
  if !OutputRoom() then
    return STALL;
  end;
  if s2.valid & s2.request.kind = LOOKUP & s2.request.peer = s1.request.peer then
    return FORWARD;
  end;
  if SetConflict(s1.request.peer) then
    return STALL;
  end;
  if writeCount + (s3.valid ? 1 : 0) > WB_DEPTH then
    return STALL;
  end;
  return READ;
end;

-- BANK ISSUE
function BankWriting(stage: BankStage): boolean;
begin
  return stage.valid & (stage.op.kind != LOOKUP | stage.op.code = NEW);
end;

function BankWrites(stage: BankStage; queue: Queue): boolean;
begin
  return BankWriting(stage) & stage.op.queue = queue;
end;

-- A malformed hit neither reads nor writes the bank, and a queue write
-- replaces the state without reading it.
function BankChoice(op: BankOp): Choice;
begin
  if op.kind = LOOKUP & op.code = MALFORMED | op.kind = QUEUE_WRITE then
    return PASS;
  end;
  if q1.valid & q1.op.queue = op.queue & q1.op.kind = LOOKUP & q1.op.code != MALFORMED then
    return FORWARD;
  end;
  if BankWrites(q1, op.queue) | BankWrites(q2, op.queue) then
    return STALL;
  end;
  for i: 0..BANK_WB_DEPTH-1 do
    if i < bankCount & bankBuffer[i].queue = op.queue then
      return STALL;
    end;
  end;
  if bankCount + (BankWriting(q2) ? 1 : 0) > BANK_WB_DEPTH then
    return STALL;
  end;
  return READ;
end;

-- CYCLE
procedure Cycle(header: Request; present: boolean; slowTake: boolean);
var partitionChoice: Choice;
var bankOp: BankOp;
var fromBarrier: boolean;
var bankChoice: Choice;
var bankState: QueueState;
var forwardResult: Result;
var entry: Entry;
var code: Code;
var request: Request;
var output: Output;
var hasWrite: boolean;
var write: Write;
var next: Stage;
var bankNext: BankStage;
var noMask: Mask;
var leave: boolean;
begin
  undefine noMask;

  -- Stall and forward decisions are taken first, on the state at the clock
  -- edge. Stages are then updated from the bank back to the dispatcher, so
  -- that each one moves into the place that its successor has just left.
  partitionChoice := PartitionChoice();
  leave := ringCount > 0 & ring[0].done;

  undefine bankOp;
  fromBarrier := false;
  bankChoice := STALL;
  if barrier.valid & !barrier.issued & OlderSlotsComplete() then
    bankOp := barrier.op;
    fromBarrier := true;
    bankChoice := BankChoice(bankOp);
  elsif skidCount > 0 then
    bankOp.kind := LOOKUP;
    bankOp.code := skid[0].code;
    bankOp.queue := skid[0].queue;
    bankOp.slot := skid[0].slot;
    bankChoice := BankChoice(bankOp);
  end;

  -- bank update stage
  undefine bankState;
  if q2.valid then
    if q2.op.kind = LOOKUP & q2.op.code = MALFORMED then
      Complete(q2.op.slot, MALFORMED, bankState, noMask);
    else
      bankState := QueueUpdate(q2.state, q2.op.kind, q2.op.code);
      Complete(q2.op.slot, q2.op.kind = LOOKUP ? q2.op.code : CONFIG_DONE, bankState, noMask);
    end;
    if q2.op.kind != LOOKUP then
      undefine barrier;
      barrier.valid := false;
    end;
  end;

  -- bank write port, in cycles with no read
  if bankChoice != READ & bankCount > 0 then
    bank[bankBuffer[0].queue] := bankBuffer[0].state;
    for i: 0..BANK_WB_DEPTH-1 do
      if i + 1 < bankCount then
        bankBuffer[i] := bankBuffer[i + 1];
      end;
    end;
    bankCount := bankCount - 1;
    undefine bankBuffer[bankCount];
  end;
  if BankWriting(q2) then
    assert bankCount < BANK_WB_DEPTH "bank write buffer overflow";
    bankBuffer[bankCount].queue := q2.op.queue;
    bankBuffer[bankCount].state := bankState;
    bankCount := bankCount + 1;
  end;

  -- bank read stage moves on
  bankNext := q1;
  if q1.valid & q1.forward then
    bankNext.state := bankState;
  end;
  bankNext.forward := false;
  q2 := bankNext;
  if !q2.valid then
    undefine q2;
    q2.valid := false;
  end;

  -- bank issue
  undefine q1;
  q1.valid := false;
  if bankChoice != STALL then
    q1.valid := true;
    q1.op := bankOp;
    q1.forward := bankChoice = FORWARD;
    if bankChoice = READ then
      q1.state := bank[bankOp.queue];
    end;
    if fromBarrier then
      barrier.issued := true;
    else
      for i: 0..SKID_DEPTH-1 do
        if i + 1 < skidCount then
          skid[i] := skid[i + 1];
        end;
      end;
      skidCount := skidCount - 1;
      undefine skid[skidCount];
    end;
  end;

  -- slow path takes a miss
  if slowTake & missCount > 0 then
    Complete(misses[0].slot, MISS, bankState, misses[0].mask);
    for i: 0..MISS_DEPTH-1 do
      if i + 1 < missCount then
        misses[i] := misses[i + 1];
      end;
    end;
    missCount := missCount - 1;
    undefine misses[missCount];
  end;

  -- partition output register
  if s4.valid then
    if s4.code = MISS then
      assert missCount < MISS_DEPTH "miss lost at the output register";
      misses[missCount].slot := s4.slot;
      misses[missCount].mask := s4.mask;
      missCount := missCount + 1;
    else
      assert skidCount < SKID_DEPTH "hit lost at the output register";
      skid[skidCount].slot := s4.slot;
      skid[skidCount].code := s4.code;
      skid[skidCount].queue := s4.queue;
      skidCount := skidCount + 1;
    end;
  end;

  -- classify and update
  undefine output;
  output.valid := false;
  undefine forwardResult;
  hasWrite := false;
  undefine write;
  if s3.valid then
    request := s3.request;
    switch request.kind
    case LOOKUP:
      forwardResult := s3.result;
      output.valid := true;
      output.slot := request.slot;
      output.queue := request.queue;
      if !s3.result.hit then
        output.code := MISS;
        output.mask := s3.result.mask;
      elsif s3.result.entry.pointer != request.queue then
        output.code := MALFORMED;
      else
        entry := s3.result.entry;
        Classify(entry, request.psn, code);
        output.code := code;
        forwardResult.entry := entry;
        if code = NEW then
          hasWrite := true;
          write.set := request.set;
          write.way := s3.result.way;
          write.entry := entry;
        end;
      end;
    case INSTALL:
      hasWrite := true;
      write.set := request.set;
      write.way := request.way;
      write.entry := InstalledEntry(request.peer);
    case INVALIDATE:
      hasWrite := true;
      write.set := request.set;
      write.way := request.way;
      write.entry := InvalidEntry();
    end;
  end;
  s4 := output;

  -- partition write port, in cycles with no read
  if partitionChoice != READ & writeCount > 0 then
    table[writeBuffer[0].set][writeBuffer[0].way] := writeBuffer[0].entry;
    for i: 0..WB_DEPTH-1 do
      if i + 1 < writeCount then
        writeBuffer[i] := writeBuffer[i + 1];
      end;
    end;
    writeCount := writeCount - 1;
    undefine writeBuffer[writeCount];
  end;
  if hasWrite then
    assert writeCount < WB_DEPTH "partition write buffer overflow";
    writeBuffer[writeCount] := write;
    writeCount := writeCount + 1;
  end;

  -- tag compare stage moves on
  next := s2;
  if s2.valid & s2.forward then
    next.result := forwardResult;
  end;
  next.forward := false;
  s3 := next;
  if !s3.valid then
    undefine s3;
    s3.valid := false;
  end;

  -- partition issue
  undefine next;
  next.valid := false;
  if partitionChoice != STALL then
    next.valid := true;
    next.request := s1.request;
    next.forward := partitionChoice = FORWARD;
    if partitionChoice = READ then
      next.result := Lookup(table[s1.request.set], s1.request.peer);
    end;
    undefine s1;
    s1.valid := false;
  end;
  s2 := next;

  -- input register and request FIFO
  if !s1.valid & fifoCount > 0 then
    s1.valid := true;
    s1.request := fifo[0];
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < fifoCount then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifoCount := fifoCount - 1;
    undefine fifo[fifoCount];
  end;

  -- verdict leaves the ring head
  if leave then
    Rebase();
  end;

  -- dispatcher
  if present then
    request := header;
    Dispatch(request);
    if request.kind = LOOKUP | request.kind = INSTALL | request.kind = INVALIDATE then
      if !s1.valid then
        s1.valid := true;
        s1.request := request;
      else
        assert fifoCount < FIFO_DEPTH "request FIFO overflow";
        fifo[fifoCount] := request;
        fifoCount := fifoCount + 1;
      end;
    end;
  end;
end;

-- DISPATCHER
-- Peer installs and invalidates are acknowledged at dispatch, so their slot
-- is free at once. The model still holds them to the ring depth while they
-- are in the partition, to bound the state.
function PeerWritesQueued(): 0..FIFO_DEPTH+3;
var count: 0..FIFO_DEPTH+3;
begin
  count := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifoCount & fifo[i].kind != LOOKUP then count := count + 1; end;
  end;
  if s1.valid & s1.request.kind != LOOKUP then count := count + 1; end;
  if s2.valid & s2.request.kind != LOOKUP then count := count + 1; end;
  if s3.valid & s3.request.kind != LOOKUP then count := count + 1; end;
  return count;
end;

function Accepts(kind: Kind): boolean;
begin
  if ringCount + PeerWritesQueued() >= VBUF_DEPTH | barrier.valid then
    return false;
  end;
  if kind = QUEUE_WRITE | kind = CREDIT_ADD then
    return true;
  end;
  return fifoCount < FIFO_DEPTH;
end;

-- HEADERS
ruleset slowTake: boolean do
  rule "idle"
    !slowTake | missCount > 0
  ==>
  var header: Request;
  begin
    undefine header;
    Cycle(header, false, slowTake);
  end;

  -- The PSN is chosen by its distance from the sequential entry. Outside and
  -- behind take the same path through the pipeline, so only behind is sent.
  ruleset peer: Peer; choice: LookupChoice do
    rule "lookup"
      Accepts(LOOKUP) & (!slowTake | missCount > 0) &
      (choice = EXPECTED | Installed(peer)) & (choice != IN_WINDOW | WINDOW > 1) &
      (choice = EXPECTED | peer = 0)
    ==>
    var header: Request;
    var result: Result;
    begin
      undefine header;
      header.kind := LOOKUP;
      header.peer := peer;
      header.set := SetOf(peer);
      header.psn := 0;
      header.queue := PointerOf(peer);
      result := Lookup(referenceTable[SetOf(peer)], peer);
      if result.hit then
        switch choice
        case EXPECTED:
          header.psn := result.entry.expected;
        case IN_WINDOW:
          header.psn := (result.entry.expected + 1) % PSN_COUNT;
        case BEHIND:
          header.psn := (result.entry.expected + PSN_COUNT - 1) % PSN_COUNT;
        case WRONG_QUEUE:
          header.queue := 1 - PointerOf(peer);
        end;
      end;
      Cycle(header, true, slowTake);
    end;
  end;

  ruleset peer: Peer; way: Way do
    rule "peer install"
      Accepts(INSTALL) & (!slowTake | missCount > 0) & (peer = 1 | way = 0)
    ==>
    var header: Request;
    begin
      undefine header;
      header.kind := INSTALL;
      header.peer := peer;
      header.set := SetOf(peer);
      header.way := way;
      Cycle(header, true, slowTake);
    end;
  end;

  ruleset set: SetIndex; way: Way do
    rule "peer invalidate"
      Accepts(INVALIDATE) & (!slowTake | missCount > 0) & set = 0
    ==>
    var header: Request;
    begin
      undefine header;
      header.kind := INVALIDATE;
      header.set := set;
      header.way := way;
      Cycle(header, true, slowTake);
    end;
  end;

  ruleset queue: Queue; add: boolean do
    rule "queue operation"
      Accepts(QUEUE_WRITE) & (!slowTake | missCount > 0) & queue = 0
    ==>
    var header: Request;
    begin
      undefine header;
      header.kind := add ? CREDIT_ADD : QUEUE_WRITE;
      header.queue := queue;
      Cycle(header, true, slowTake);
    end;
  end;
end;

startstate
begin
  for s: SetIndex do
    for w: Way do
      referenceTable[s][w] := InvalidEntry();
      table[s][w] := InvalidEntry();
    end;
  end;
  for q: Queue do
    referenceBank[q].sequence := 0;
    referenceBank[q].credit := 0;
    bank[q].sequence := 0;
    bank[q].credit := 0;
  end;

  undefine ring;
  for s: Slot do
    ring[s].busy := false;
  end;
  ringCount := 0;
  undefine barrier;
  barrier.valid := false;

  undefine fifo;
  fifoCount := 0;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine writeBuffer;
  writeCount := 0;

  undefine skid;
  skidCount := 0;
  undefine misses;
  missCount := 0;

  undefine q1;
  q1.valid := false;
  undefine q2;
  q2.valid := false;
  undefine bankBuffer;
  bankCount := 0;
end;

-- PROPERTIES
function Idle(): boolean;
begin
  return ringCount = 0 & fifoCount = 0 & !s1.valid & !s2.valid & !s3.valid &
         !s4.valid & writeCount = 0 & skidCount = 0 & missCount = 0 &
         !q1.valid & !q2.valid & bankCount = 0 & !barrier.valid;
end;

invariant "bitmap bit 0 clear"
  forall s: SetIndex do forall w: Way do
    table[s][w].valid -> !table[s][w].bitmap[0]
  end end;

invariant "tables equal the sequential ones when idle"
  Idle() ->
    (forall s: SetIndex do forall w: Way do
       SameEntry(table[s][w], referenceTable[s][w])
     end end &
     forall q: Queue do
       bank[q].sequence = referenceBank[q].sequence &
       bank[q].credit = referenceBank[q].credit
     end);

liveness "pipeline drains"
  Idle();
