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

The design is **not signed off**. Both levels go from RTL to GDS with our own
flow. The partition passes the full sign-off run (SIGNOFF PASS). The top's
sign-off run fails on setup, port skew and slew, as listed below and in
signoff/pending.

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test.

## Targets and results

The partition's figures come from its sign-off run 8
(runs/partition-clock-1.rst), built by the flow of commit e53a010; the later
commits leave the partition's stages unchanged. The top's figures still come
from its sign-off run after its ECO stage in the flow of commit ed69978
(runs/top-route-2.rst), with the partition views of that time; the top is
being rebuilt with the new partition (runs/top-route-3.rst). Our own checks
(`make checks`) last ran on that earlier build of both levels. The other
rows name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS), hold +4.8 ps (FF) | partition sign-off run 8 |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off run 8 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.24% VDD, 0.23% VSS at SS; 0.25% and 0.24% at FF | partition sign-off run 8 and FF run |
| Top timing, every mode, SS and FF, extracted | met | setup -55.1 ps (SS, 8 endpoints, clock-gate enables); hold +6.4 ps (FF) | top sign-off, after its ECO |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 66.7 ps (3 pins); port skew 162 ps at SS | top sign-off, after its ECO |
| Top slew and capacitance | slew <= 320 ps | 142 pins over at SS, worst 497 ps | top sign-off, after its ECO |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 0.93% VDD, 1.14% VSS at SS; 0.63% and 0.82% at FF | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | 1.79% VSS, 1.69% VDD at SS; 1.40% at FF (partition and top added) | `make checks`, ir_scale |
| DRC, LVS, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 14.5% SS, 10.7% FF with partition run 8 and the earlier top (18.5% and 15.2% before); not yet run on the rebuilt top | `make idle-power` |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -69.5 ps (SS, the top's slowpath_ready path); across the boundary setup +18.2 ps in, +31.3 ps out, hold -5.0 ps into a partition (FF) | `make checks`, flat_timing |
| Clock insertion and skew (no derates) | reported | partition flops 336 to 402 ps (SS); top flops 343 to 617 ps (SS); partition clock pins 195 to 229 ps | `make checks`, clock_report |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 28 and 18; top 29 and 19 | sign-off mutants, in CI |
| Control outputs after reset | never unknown | none unknown on both final netlists | `make checks`, reset_x |
| Scan chains | every chain flushes | all 14 chains pass on both final netlists | `make checks`, scan_flush |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) | `make checks`, vt_share |
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off run 8 |
| Top own cells | about 17,000 (estimate) | 18,074 synthesized at 12 slots, 21,158 placed | top sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off run 8 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (slack, clocks, electrical) | both sign-off runs |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels, frozen from commit 70127dc; the reference model and
  the self-checking testbench (twelve runs, all pass); two Murphi models
  (`make model`).
- Our own flow at both levels from synthesis to GDS: floorplan with fixed
  channel repeaters on the partitions' scan nets, power grid, scan swap and
  stitch, placement, clock tree with its branches balanced at the top,
  global and detailed route, an ECO stage on the routed database (extract,
  repair slew, capacitance, setup at SS and hold at FF, route again; the
  routed database is kept when nothing needs repair), fill, GDS, abstracts
  one corner a session, and the hand-off views (`make views`).
- The partition passes the full sign-off run (SIGNOFF PASS, run 8), with
  its delay chains made of small cells for idle power and its long clock
  wires repeated (runs/partition-clock-1.rst).
- At the top: hold in every mode and corner (after the ECO stage), structure,
  equivalence, crossings, LVS, placement, routing, grid, drop at SS and FF,
  bench, gate simulation, coverage and mutants pass.
- Scan flush, four-state reset, VT share and drop at 1.25 times the virus
  load (1.79% of 3%) pass on both final netlists; the clock report and the
  throughput figures are written.
- CI runs lock, design, bench, mutants and coverage at both levels, the
  partition through detailed placement with its floorplan and scan check, and
  signoff's early checks on both levels.

Open (signoff/pending lists each miss with its figure):
- The top rebuilt with the new partition, balanced clock branches and
  repair kept off its clock gates (runs/top-route-3.rst) has reached
  detailed route. On the flow's own extraction its port registers lie
  within 20 ps of the mean register arrival (162 ps at the last sign-off),
  the slowpath_ready path no longer fails, and setup misses by 57.6 ps on
  one functional path from an east-strip register into scan_out[2], which
  the ECO stage's repair left at -41.0 ps. Its ECO route, final stage,
  sign-off runs and our own checks were not run this round, so the top's
  rows in the table above still show the earlier build.
- Top setup -55.1 ps at SS on clock-gate enables: slowpath_ready into the
  slow path's gate, behind six hold buffers that its hold against the gate's
  early clock asked for, and the crossbar's gate enables. Our own extraction
  read -9.8 ps on the same database.
- Top port skew 162 ps at SS against 50 ps: the east strip's registers sit
  behind the east root gate and the register-level gates, and the tree
  builder does not balance gated branches against the free register tree.
  The clock slew at TT is 67 ps on three leaf pins.
- Top data slew over 320 ps on 142 pins at SS: repeaters that repair put over
  the partitions are moved off them by up to 58 um, which leaves the long
  wires unbuffered again.
- The ECO stage needs a second full detailed route at the top (1 h 18 min),
  because the router routes every net again in a new session.
- The partition's stages were stamped again by hand after three flow edits
  that apply only at a level with partitions (setup repair without gate
  cloning, the ECO stage's clock-gate sizing and the date of its copied
  database). A clean build has not been run since.
- Idle power was 18.5% of virus power at SS and 15.2% at FF against 15% on
  the earlier build. Each partition's free branch carried the tree
  builder's BUFx12f delay chains (0.23 mW of its 0.38 mW in idle); they are
  now small cells, and with the new partition and the earlier top the check
  passes at 14.5% (SS) and 10.7% (FF). It has not run on the rebuilt top,
  whose balanced branches add about 0.07 mW in idle, so the margin is thin.
  The top's trunk and free tree still toggle in idle.
- Flat timing shows the top's own setup miss and, across the boundary, hold
  into a partition at -5.0 ps (FF), where the partition alone reads +5.1 ps.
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
| `make part-gds`, `make top-gds` | each level through clock tree, route, ECO, fill and GDS |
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
