# Mutant proofs

These proofs cover the sign-off mutants that no testbench run can catch,
because no sequence at the top's ports makes an output differ. Each mutant is
cut from the frozen RTL by `run.sh`, which then runs every proof with a limit
of 300 s and compares the result with the expected one. The mutant sources
and logs go to `build/formal/mutants/`.

| Proof | Mutant | Expected | Time |
|---|---|---|---|
| `count_reset` (task `top`) | ingress count, `!rst_n` stuck at 0 in its enable | PASS | 2 s |
| `count_reset` (task `direct`) | the same, with the reset taken straight from a pin | FAIL | 2 s |
| `classify_column` | bit 0 of the stored bitmap | PASS | 2 s |
| `bitmap_lookup` | bit 0 of the stored bitmap | PASS | 4 s |
| `bitmap_buffer` | bit 0 of the write buffer's second entry | PASS | 3 s |
| `march_order` | bit 0 of the stored bitmap, read by BIST | PASS | 1 s |
| `busy_read` (task `east`) | queue bank `busy` without `read_valid` | PASS | 53 s |
| `busy_read` (task `stray`) | the same, with hits that may carry any slot | FAIL | 39 s |

Every proof starts from all registers at zero, as the sign-off mutant check
does. All but `classify_column`, which has no state, are proofs by induction
that carry extra checks on internal registers, reached by hierarchical names
and proved along with the rest.

The entry checks of `count_reset` compute each entry's place behind the head
in a 2-bit wire first, because a cast such as `3'(2'd0 - head)` evaluates the
subtraction in 3 bits, where it does not wrap.

## Ingress count reset

The partition's request FIFO count keeps `!rst_n` in its data but the mutant
drops it from the enable, so the count only clears in a reset cycle that
pushes or pops. From the second reset cycle on, the issue register is empty
and a nonempty FIFO pops, so the count reaches zero in that cycle. The state
that still differs afterwards is the issue register's data while `s1_valid`
is 0, and a FIFO entry that is written again before it is read.

The top's reset block stretches every partition reset to at least 8 cycles,
so the mutant cannot show at the top. At the partition's own pins a one-cycle
reset shows it at once, which the `direct` task confirms.

`count_reset` puts the top's reset block in front of a gold and a mutant
ingress and checks what the rest of the partition reads:

- `req_ready` and `s1_valid` in every cycle;
- `queued` out of reset, since it only opens the root clock gate, which the
  reset holds open;
- the request fields whenever `s1_valid` is 1;
- `s1_follows` when the register also held a request in the cycle before,
  the only case in which S2 holds a lookup for it to match.

`issue` is a shared input, allowed only with `s1_valid`, because the issue
stage computes it from these same values. The induction also checks that the
reset block's count is a thermometer code, empty or full while the stretched
reset is high, that the FIFO pointers and counts agree from the second reset
cycle on, and that the entries the counts cover agree.

## Bit 0 of the stored bitmap

The mutant inverts the output of `word_1[0]` in the write buffer, and the
register's own hold path reads that output too, so the bit toggles while the
entry waits. It reaches the way memory as bit 0 of a written word. Bit 0 of
the bitmap is always 0 in operation and no decision reads it, so we show that
nothing but the memory's bit-0 column ever sees it:

- `classify_column`: no output of the classification but `new_bitmap[0]`
  depends on `bitmap[0]`. An offset of 0 is always at the expected PSN, the
  advance shifts bit 0 out or keeps it in place, and the zero search starts
  above bit 0.
- `bitmap_lookup`: with bit 0 of every way word read differently in two
  copies, the lookup stages agree on every output but bit 0 of the
  write-back word. The classification is taken from `classify_column`.
- `bitmap_buffer`: with bit 0 of the pushed word and of the second entry
  free in one copy, the write buffer and the issue stage agree on every
  memory pin but `ram_wdata[0]`.
- `march_order`: the March C- engine reads an address only after it has
  written it since `bist_mode` rose. The way memories take the engine's port
  for as long as the partition's `bist_mode` is high, and the engine's data
  does not depend on what it reads, so every BIST read of the bit-0 column
  returns what the engine wrote, in the gold and the mutant alike.

Together these show that a partition's outputs never depend on the bit-0
column outside BIST, and that BIST reads only its own writes there. The
mutant's writes into that column therefore change no output. The four parts
are joined by the argument above rather than by one proof of the whole
partition, because the way memories are too large to carry through one.

## Queue bank busy read term

The mutant drops `read_valid` from a bank's `busy`, so its `busy` differs
from the gold one only while the read stage is the bank's sole work (no
update, empty write buffer). `busy` has two readers:

- the release of a queue operation, `barrier_issue = barrier_valid && !busy`;
- the root clock gate of the east strip, whose enable also takes
  `ring_busy`.

`busy_read` (task `east`) proves on the gold strip that neither reader can
tell the difference. Whenever a read stage is its bank's sole work, the
bank's `barrier_valid` is 0 and `ring_busy` is 1. The mutant strip therefore
takes the same step as the gold one from every state that the gold strip
reaches, and no output changes. `run.sh` stops if the cut no longer applies.
The strip is clocked as in silicon, with a free clock and the gate cell
modelled as its latch and AND, so the gated registers hold while the enable
is low. The SRAM read data is a free value.

We tried to run the mutant strip beside the gold one in the induction, with
every register checked equal, as the other proofs do. That induction did not
finish in 5 minutes with yices (2.5 minutes with z3), nor did PDR, and a
bounded run of both strips did not get through its tenth step in 5 minutes. The two strips are therefore compared only
in the `stray` task, a bounded run that drops the first rule below. There a
hit with a slot that is not waiting reaches the read stages while the verdict
buffer is idle. The mutant's gate closes for a cycle and `hit_ready` of the
two strips differs after about five cycles.

The induction rests on these checks of the gold strip:

- every hit in a crossbar skid or a bank stage has a slot below 16 of its
  own, which is waiting and was written in wait mode, and its bank is
  one-hot;
- a queue operation is in at most one place (pending, released, or one bank
  stage), its slot is `barrier_slot` and waits in barrier mode, and no hit
  holds that slot;
- with the operation pending and every other slot complete, no hit is in the
  strip;
- a slot is busy while any hit or operation is in the strip;
- no read stage is valid while its bank has the operation released.

The environment is held to the rules in the table, applied while `rst_n` is
high. The wait or barrier mode of each slot is kept by the wrapper from the
slot writes. None of these rules is proved from the RTL here, because that
would need the partitions, the slow path and the dispatcher in one proof.
We read them from the RTL as follows.

| Rule | Reason in the RTL |
|---|---|
| An accepted hit carries a slot below 16 that is waiting in wait mode, with no other hit for it in the strip or at another port | A partition pushes a hit or a miss, never both, only for a lookup, with the slot of its request. The dispatcher writes that slot in wait mode in the cycle its request leaves, and the partition takes several cycles to answer. |
| A miss completion carries a slot that is waiting in wait mode and has no hit in the strip or at a port | The same lookup gave a miss instead of a hit. |
| A slot write goes to a slot below 16 that is not busy | The dispatcher hands out slots in ring order and counts the slots in use against `slot_free`, and verdicts leave in ring order. |
| No queue operation is written while another one's slot is waiting | The dispatcher holds every header from a queue operation until its `barrier_done`, which comes in the cycle its slot completes. |

Note that a queue operation released while the sweep runs is accepted by the
bank and then dropped, since the read stage does not load during the sweep,
and a hit in the read stage when the sweep starts is dropped the same way.
Its slot then waits for good. This needs `bist_mode` to rise with traffic in
the strip, affects the gold and the mutant alike and was not checked further.
