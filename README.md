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
flow, and `make signoff` has run to its end on the flow of commit 655b1a4
(runs/top-route-5.rst). The partition passes the full sign-off run
(SIGNOFF PASS). The top's run says SIGNOFF FAIL: one net that the ECO stage
added is left unrouted (routing, LVS and parasitics fail on it), and setup
(-39.2 ps), port skew (69.9 ps) and data slew (9 pins) are open. Hold and
clock slew now pass. Each miss stands below and in signoff/pending. The
flow of this commit differs from 655b1a4 only by two checks in the ECO
stage (every net has route guides before its detailed route and a wire
after it), which have not yet run inside a build.

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test.

## Targets and results

Figures from the flow of commit 655b1a4 (the build of runs/top-route-5.rst,
made in a clean clone at commit b18fc21, whose flow is the same), unless a
row names another run. The partition's equal those of its sign-off runs 8
and 9 (runs/partition-clock-1.rst), and a clean checkout builds that
partition bit for bit (runs/clean-build-1.rst). The top's come from the
sign-off run of the top rebuilt with the fixes of runs/top-route-5.rst, and
our own checks (`make checks`) ran on the final netlists and parasitics of
both levels of that build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS), hold +4.8 ps (FF) | partition sign-off runs 8 and 9 |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off runs 8 and 9 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.24% VDD, 0.23% VSS at SS; 0.25% and 0.24% at FF | partition sign-off runs 8 and 9, FF run |
| Top timing, every mode, SS and FF, extracted | met | setup -39.2 ps (SS, func and bist, 4 endpoints: slowpath_ready into the slow path's clock-gate enables, behind five hold buffers); hold +2.6 ps (FF, met) | top sign-off, runs/top-route-5.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 51.4 ps (met); port skew 69.9 ps at SS (3 of 440 registers on a clock-wire repeater off a level-3 tree net) | top sign-off |
| Top slew and capacitance | slew <= 320 ps | 9 pins over at SS (4 at TT, 3 at FF), worst 722 ps; capacitance met | top sign-off |
| Top routing, LVS, parasitics | no open net | 1 open net of 22,501 (scan_out_gated_2, added by the ECO stage and left unrouted) | top sign-off |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 0.93% VDD, 1.13% VSS at SS; 0.73% and 0.76% at FF | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | 1.70% VSS, 1.46% VDD at SS; 1.24% at FF (partition and top added) | `make checks`, ir_scale |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 14.2% SS, 10.4% FF | `make checks`, idle_power |
| Flat timing across the hierarchy | met, every mode, SS and FF | not timed: the check refuses a loaded net without parasitics (the open net above). The last figures, setup -109.2 ps (SS) and hold -2.4 ps (FF), are from runs/top-route-4.rst and do not describe this build | `make checks`, flat_timing (FAIL) |
| Clock insertion and skew (no derates) | reported | partition flops 356 to 443 ps (SS), SRAMs 323 to 364 ps; the top's figures are not written, for the same open net | `make checks`, clock_report (FAIL) |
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
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off runs 8 and 9 |
| Top own cells | about 17,000 (estimate) | 18,074 synthesized at 12 slots; 16,864 routed, buffers and ties aside; cell area 3,526.9 um2 | top sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (routing, LVS, parasitics, slack, clocks, record; electrical open), each miss in signoff/pending | both sign-off runs |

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
  global and detailed route, an ECO stage on the routed database (extract;
  hold the top's own scan outputs at 0 outside test; split leaf clock nets
  whose wire sets the slew; repair slew, capacitance, setup at SS and hold
  at FF; route again; the routed database is kept when nothing needs
  repair), fill, GDS (written without dates, so an unchanged database gives
  an unchanged file), abstracts one corner a session, and the hand-off
  views (`make views`).
- The partition passes the full sign-off run (SIGNOFF PASS, runs 8 and 9),
  and a clean checkout builds it bit for bit; the top's stages up to its
  ECO stage also came out identical in a clean checkout, and `make views`
  writes the hand-off views of both levels (runs/clean-build-1.rst).
- At the top: structure, equivalence, crossings, DRC, placement, grid,
  drop at SS and FF, power, bench, gate simulation, coverage, mutants, hold
  and clock slew pass; every failing item of its sign-off run stands in
  signoff/pending.
- Our own checks on both final netlists: scan flush (14 chains, the
  partitions' through the scan-out gates), four-state reset, VT share, idle
  power (14.2% at SS, 10.4% at FF against 15%), drop at 1.25 times the
  virus load and the throughput figures pass or are written. Flat timing
  and the clock report fail on this build (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, the
  partition through detailed placement with its floorplan and scan check, and
  signoff's early checks on both levels.

Open (signoff/pending lists each miss with its figure; runs/top-route-5.rst
has the build, the sign-off run and what each miss is):
- The top's sign-off run says SIGNOFF FAIL. One net that the ECO stage
  added, scan_out_gated_2 (scan-out gate to output buffer), has no wire:
  the ECO stage's detailed route ended with 0 violations and no warning and
  left it unrouted, while the other eleven such nets are routed. Routing,
  LVS and parasitics fail on it. A rerun of the stage's steps up to its
  incremental global route showed the cause: that route gives the net no
  guides (a second incremental session that touched the net gave it none
  either), and the detailed router skips it silently. The ECO stage now
  fails on a net without guides before its route and on a net without a
  wire after it (commit 74bb731 and the next); both checks fail on this
  build's ECO database and pass on its first route, but have not yet run
  inside a build, and the net itself is not yet routed.
- Top setup -39.2 ps at SS on four clock-gate enables behind
  slowpath_ready. The port's net carries five hold buffers (about 165 ps),
  four from the ECO stage. The ECO stage's own timer had these paths met
  after its repair, and they lost that in the full reroute that follows;
  its 15 ps hold margin (808 buffers) and 20 ps setup margin did not
  survive the route.
- Top port skew 69.9 ps at SS against 50 ps: east_rst_n and two other port
  registers hang on a clock-wire repeater of the clock-tree stage
  (wire4416) that is driven straight from a level-3 tree net, so they skip
  the leaf level and arrive 70 ps early. The earlier build read 75.8 ps on
  other registers, for another cause that this build removed.
- Top data slew over 320 ps on 9 pins at SS (worst 722 ps, a net in the
  slow path driven by a BUFx2 that the ECO stage's repair added), down
  from 63 pins.
- Flat timing and the clock report of `make checks` fail on this build:
  each refuses to time the top with the open net, which has no
  parasitics. This build has no flat-timing figure.
- In the flow mode, which leaves scan_mode free, the flow's timer still
  counts the paths from the last chain registers through the scan-out
  gates to scan_out (-50.3 ps at SS on scan_out[2] in the final stage),
  which no sign-off mode has, and the ECO stage's setup repair spends its
  effort there.
- The tree builder clones two clock gates at the top by itself (its
  "clock gate cloning" step, which has no option to turn it off in this
  OpenROAD build); the ECO stage renames the clones so that its extraction
  matches.
- Each of the top's detailed routes takes about 2.5 h at 12 threads: the
  first one (2 h 31 min) serves only the ECO stage's extraction, since
  that stage removes every signal wire and routes again (2 h 39 min).
  Keeping the unchanged wires was probed on the partition and gained no
  time (runs/top-route-5.rst).
- `make signoff` ran to its end in a clean clone, but over three sessions
  from cached stages and at two thread counts (the partition's stages up
  to its route at 8, the rest at 12), not as one uninterrupted run.
- Clock buffers that the tree builder names with an escaped '/'
  (clkbuf_leaf_*_u_east\/gated_clk) are not found by the clock-tree
  stage's padding query (STA-0349), so they get no padding.
- The 15 ps ECO hold margin at the top took 808 hold buffers, against 125
  at 8 ps, and cell area grew 2.1% over the recorded figure.
- Mutant survivors, each noted in the bench as not seen at the ports: the
  partition sweep's init_done term, a bank's busy read term, a miss-queue
  room term, one write-buffer bitmap bit, the March engine's address
  compare and the request counter's reset.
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
