# Mutant proofs

These proofs cover the sign-off mutants that no testbench run can catch,
because no sequence at the top's ports makes an output differ. Each mutant is
cut from the frozen RTL by `run.sh`, which then runs every proof with a limit
of 120 s and compares the result with the expected one. The mutant sources
and logs go to `build/formal/mutants/`.

| Proof | Mutant | Expected | Time |
|---|---|---|---|
| `count_reset` (task `top`) | ingress count, `!rst_n` stuck at 0 in its enable | PASS | 2 s |
| `count_reset` (task `direct`) | the same, with the reset taken straight from a pin | FAIL | 2 s |
| `classify_column` | bit 0 of the stored bitmap | PASS | 2 s |
| `bitmap_lookup` | bit 0 of the stored bitmap | PASS | 4 s |
| `bitmap_buffer` | bit 0 of the write buffer's second entry | PASS | 3 s |
| `march_order` | bit 0 of the stored bitmap, read by BIST | PASS | 1 s |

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

The mutant drops `read_valid` from a bank's `busy`. `busy` has two readers:

- the root clock gate of the east strip, where `ring_busy` is also 1
  whenever a bank holds a read, because the read's verdict slot is busy until
  its verdict leaves;
- the release of a queue operation, `barrier_issue = barrier_valid && !busy`.

A queue operation is released only after every other slot's verdict is
complete, and the bank completes a slot in its update stage, one cycle after
the read stage. A read in a bank therefore always has a waiting slot, which
holds the release back, and the crossbar is held off the bank once the
release is up. A read stage holding the queue operation itself drops the
release in the same cycle. So `read_valid` is never the only term of `busy`
while `barrier_valid` is 1, and the mutant changes no output.

This argument is not backed by a proof. The sign-off check's own proof of
this mutant stays undecided, and a check at the level of the east strip would
need the partitions' side as an assumption (every hit carries a slot that is
waiting and has no other hit in flight). We have not written one.
