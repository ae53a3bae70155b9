# Calmwater-RDV

Calmwater-RDV is the reliable-datagram responder validator of one 800 Gb/s NIC
port. It takes one 128-bit header a cycle at 1.0 GHz, looks the sender up in a
4,096-peer table held by four hardened partitions (`rdv_part`), classifies the
PSN as new, duplicate or outside the window, updates the sender's receive
bitmap and the queue's state in four queue banks at the top (`rdv_top`), and
returns a 64-bit verdict for every header in arrival order. Peers that are not
in the table go to firmware as 128-bit slow-path requests. The process is
ASAP7; synthesis is ORFS and every later stage is our own OpenROAD Tcl.

![rdv_part routed: four way SRAMs along the north edge, logic in their pin gaps and along the south edge](runs/pictures/rdv_part_route.png)

The design is **not signed off**. The partition goes from RTL to GDS with our
own flow and has had the full sign-off run, which fails on one hold endpoint
by 0.9 ps. The top is placed with its clock tree and globally routed, but
not yet detail-routed. The misses are listed in signoff/pending and below.

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test.

## Targets and results

The partition's figures come from its sign-off run 5 (the flow of commit
3a40ae5, runs/partition-route-1.rst), the top's from the second pass of
runs/top-route-1.rst (the flow of commit 4a18dd7), the others from the run that the row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +9.9 ps (SS); hold -0.9 ps (FF, first scan input) | partition sign-off run 5 |
| Partition clocks | slew <= 60 ps at TT; port registers near the mean | 49.0 ps; port skew 36 ps, skew 68 ps, latency 355 ps (SS) | partition sign-off run 5 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.42% VDD, 0.29% VSS at SS; 0.43% worst at FF | partition sign-off run 5, FF run |
| Partition drop at 1.25x virus | share of 3% | 0.53% | scaled from run 5 |
| Partition DRC, LVS, equivalence, gate simulation | clean | pass (DRC: 14,503 markers in rules that stock blocks break, not judged) | partition sign-off run 5 |
| Top timing, every mode, SS and FF, extracted | met | not detail-routed yet; -40.4 ps setup on global routes (two scan_out ports in func), +8.0 ps hold after the tree (flow estimates) | runs/top-route-1.rst, second pass |
| Top static drop, both rails | <= 1.8% at the virus load | not measured | |
| Idle standard-cell power | < 15% of virus, SS and FF | 18.4% SS, 15.1% FF (estimate: top from its tree stage) | `make checks`, idle_power |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 19; partition 28 and 18 | sign-off mutants, in CI |
| Control outputs after reset | never unknown | none unknown on the RTL, the routed partition and the top at its tree stage (earlier builds) | `make reset-x`, reset_x |
| Scan chains | every chain flushes | all 14 chains pass on the routed partition and the top at its tree stage (earlier builds) | scan_flush |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) | vt_share, partition |
| Partition cells | about 22,000 (estimate) | 6,038 logic cells synthesized, 8,564 placed with tree and repair | partition sign-off run 5 |
| Top own cells | about 17,000 (estimate) | 18,073 synthesized at 12 slots | runs/synthesis-1.rst |
| Partition utilization | 52% at floorplan, near square | 54.4% routed, 121.1 x 107.7 um | partition sign-off run 5 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition SIGNOFF FAIL (slack only); top not run | |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels, frozen from commit 70127dc; the reference model and
  the self-checking testbench (twelve runs, all pass); two Murphi models
  (`make model`).
- Our own flow at both levels from synthesis to GDS: floorplan, power grid,
  scan swap and stitch, placement, clock tree, global and detailed route,
  fill, GDS, abstracts one corner a session, and the hand-off views
  (`make views`).
- The partition's full sign-off run passes every check but slack: timing in
  every mode at SS and FF but one hold endpoint, clocks, electrical, drop at
  SS and FF, DRC, LVS, equivalence, gate simulation, coverage and mutants.
- CI runs lock, design, bench, mutants and coverage at both levels, the
  partition through detailed placement with its floorplan and scan check, and
  signoff's early checks on both levels.

Open (signoff/pending lists each sign-off miss with its figure):
- Partition hold: 0.9 ps short at the first scan input at FF after routing.
  An ECO stage on the routed database is the next step.
- Idle power: 18.4% of virus power at SS and 15.1% at FF against 15%, from a
  run with the top at its tree stage. In idle each partition still clocks
  the delay buffers ahead of its root gate, and the top's free register
  tree spans the whole die.
- The top is placed, has its clock tree and is globally routed with no
  overflow, but it is not detail-routed. With the slow-path pins moved
  above the west strip (they stood above a partition and missed by 503 ps),
  setup on the global routes is -40.4 ps on two endpoints: the partitions'
  scan_out in func mode, against the 500 ps budget of other ports. The
  top's GDS, its sign-off run (at SS and FF), its drop and flat timing on
  final views are open.
- Flat timing across the hierarchy and the clock report have run only on
  stand-ins so far (routed partition, top at its tree stage), where flat
  setup at SS read -90 ps on scan_in[4] into a partition's first scan flop:
  the top's 500 ps budget on that port and the partition's 350 ps on its
  scan inputs do not agree.
- Mutant survivors, each explained by the testbench's author as not seen at
  the ports: the partition sweep's init_done term, a bank's busy read term,
  a miss-queue room term, one write-buffer bitmap bit, the March engine's
  address compare and the request counter's reset.
- The partition is 6,000 logic cells against an estimate of 22,000, and the
  design about 45,000 against 105,000. Every unit of the plan is built; no
  logic was added to reach a size.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD, ORFS in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and rumur (Debian package, for `make model` only).

| Command | What it does |
|---|---|
| `make` | synthesizes and places both levels under build/ |
| `make part-gds`, `make top-gds` | each level through clock tree, route, fill and GDS |
| `make views` | hand-off views of both levels in build/views/ (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from the RTL, sign-off on each (SS, and FF for power and drop), then `make checks` |
| `make checks` | our own scripts on sign-off's final netlists and parasitics |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make throughput` | cycle simulation at ring depths 12, 16 and 24 |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `bash .ci/run` | the test command that CI runs |

build/ may be a link to a folder outside the checkout; every result is
rebuilt from the committed files. A stage is redone when the content of its
inputs changes.
