# Calmwater-RDV

Calmwater-RDV is the reliable-datagram responder validator of one 800 Gb/s NIC
port. It takes one 128-bit header a cycle at 1.0 GHz, looks the sender up in a
4,096-peer table held by four hardened partitions (`rdv_part`), classifies the
PSN as new, duplicate or outside the window, updates the sender's receive
bitmap and the queue's state in four queue banks at the top (`rdv_top`), and
returns a 64-bit verdict for every header in arrival order. Peers that are not
in the table go to firmware as 128-bit slow-path requests. The process is
ASAP7; synthesis is ORFS and every later stage is our own OpenROAD Tcl.

![rdv_part after detailed placement: four way SRAMs along the north edge, logic at their pin gaps and the south centre](runs/pictures/rdv_part_place.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz, within
the 50 ps allowed before the clock tree. Clock tree, routing, GDS and the
sign-off run have not been done.

## Targets and results

Placement figures are from a rebuild with the flow of commit 8774b82 (ring
depth 12), the others from the commit that holds this README. Records are in
runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed, SS | setup slack >= -50 ps | +5.3 ps partition, -5.1 ps top | runs/placement-1.rst |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 | bench `hot_queue` |
| Control outputs after reset | never unknown | none unknown (RTL) | `make reset-x` |
| Partition cells | about 22,000 (estimate) | 6,545 synthesized, 6,780 placed | runs/synthesis-1.rst |
| Top own cells | about 17,000 (estimate) | 18,073 synthesized at 12 slots, 18,894 placed | runs/synthesis-1.rst |
| SLVT share | <= 32% each level | 0% at both levels | runs/placement-1.rst |
| Partition utilization | 52% at floorplan, near square | 52.5%, 121 x 108 um | runs/floorplan-check-1.rst |
| Channels | <= 12 um, plain | 11.99 and 11.88 um, no logic in them | runs/placement-1.rst |
| Timing in every mode, SS and FF, extracted | met | not run | |
| Idle power | < 15% of virus | not run | |
| Static IR drop at 1.25x virus | <= 3% each rail | not run | |
| Sign-off | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels, the reference model and the self-checking
  top-level testbench (all twelve runs pass).
- Constraints for the modes `func`, `shift` and `bist` at both levels, held by
  `signoff --early` in CI.
- Synthesis, floorplan, power grid, scan swap and stitch, and placement with
  repair at SS and FF at both levels; the partition is held to its floorplan
  and scan targets in CI.
- Ring depth set to 12 from the first synthesis; throughput holds at 12, 16
  and 24.
- Two Murphi models (`make model`), whose decisions are in the specification
  and whose error traces replay as directed bench sequences.

Open:
- Clock tree, routing, fill and GDS at both levels. The partition abstracts
  are written from the placed database for now.
- The full sign-off run has not been run, so nothing stands in
  signoff/pending yet. CI runs only lock, design, bench and mutants, and
  signoff's early checks, which pass at both levels.
- Idle power, IR drop, the scan flush simulation, four-state and gate-level
  simulation of the final netlists, and flat timing across the hierarchy.
- Coverage is measured (99.6% of lines, 99.7% of branches before the last
  bench additions) but not yet part of CI.
- Mutants: both levels meet the bars (26 of 30 and 14 of 20). Survivors still
  want better tests. At the top: a sweep-done term, the arbiter's reset
  pointer, a write-buffer term in the partition's root-gate enable and a bank
  busy term. In the partition's draw: two miss-queue room terms, one
  write-buffer data bit, a March C- address compare, a miss-queue valid bit
  and the request counter's reset.
- The partition is 6,800 cells against an estimate of 22,000, and the design
  about 45,000 against 105,000. Every unit of the plan is built; no logic was
  added to reach a size.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD, ORFS in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog
and rumur (Debian package, for `make model` only).

| Command | What it does |
|---|---|
| `make` | synthesizes and places both levels under build/ |
| `make bench` | runs the testbench on the RTL through `signoff` |
| `make model` | runs the two Murphi models (outside CI) |
| `make throughput` | cycle simulation at ring depths 12, 16 and 24 |
| `make reset-x` | four-state reset simulation in Icarus |
| `bash .ci/run` | the test command that CI runs |

build/ may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
