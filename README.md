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
sign-off run is open on setup (-53.9 ps), hold (-2.4 ps), port skew, clock
slew and data slew, each listed below and in signoff/pending. The flow of
commit 655b1a4 has a fix for each of those causes, and the top rebuilt with
it has not yet reached sign-off (runs/top-route-5.rst).

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test.

## Targets and results

Figures from commit 6f26202's flow, unless a row names another run. The
partition's come from its sign-off runs 8 and 9 (runs/partition-clock-1.rst;
run 9 read the same database again, after this round's flow edits rewrote
its GDS with a new date); a clean checkout builds that partition bit for bit
(runs/clean-build-1.rst), and a clean clone at commit eb62e25 built it again
with the same figures (runs/top-route-5.rst). The top's come from its
sign-off run on the rebuilt top after its ECO stage (runs/top-route-4.rst),
and our own checks (`make checks`) ran on those final netlists and
parasitics of both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS), hold +4.8 ps (FF) | partition sign-off runs 8 and 9 |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off runs 8 and 9 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.24% VDD, 0.23% VSS at SS; 0.25% and 0.24% at FF | partition sign-off runs 8 and 9, FF run |
| Top timing, every mode, SS and FF, extracted | met | setup -53.9 ps (SS, 8 endpoints, slowpath_ready into the slow path's clock-gate enable); hold -2.4 ps (FF, 1 endpoint) | top sign-off, runs/top-route-4.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 62.9 ps (6 pins behind a cloned clock gate); port skew 75.8 ps at SS (3 of 440 registers), 161 ps before | top sign-off |
| Top slew and capacitance | slew <= 320 ps | 63 pins over at SS (11 at TT and FF), worst 634 ps; capacitance met | top sign-off |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 0.93% VDD, 1.13% VSS at SS; 0.82% and 0.76% at FF | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | 1.70% VSS, 1.46% VDD at SS; 1.33% at FF (partition and top added) | `make checks`, ir_scale |
| DRC, LVS, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 14.4% SS, 10.6% FF | `make checks`, idle_power |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -109.2 ps (SS) into u_part1 from a weak west-strip driver; hold -2.4 ps (FF, the top's own path); across the boundary hold +2.2 ps in and +20.9 ps out (FF), setup +40.5 ps out (SS) | `make checks`, flat_timing |
| Clock insertion and skew (no derates) | reported | partition flops 356 to 443 ps (SS); top flops 482 to 642 ps (SS); partition clock pins 176 to 228 ps | `make checks`, clock_report |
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
| Top own cells | about 17,000 (estimate) | 18,074 synthesized at 12 slots, 21,533 placed | top sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS (run 9); top OPEN (slack, clocks, electrical, each in signoff/pending) | both sign-off runs |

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
- At the top: structure, equivalence, crossings, LVS, DRC, placement,
  routing, grid, drop at SS and FF, power, bench, gate simulation, coverage
  and mutants pass; every failing item of its sign-off run stands in
  signoff/pending (SIGNOFF OPEN).
- Our own checks on both final netlists: scan flush (14 chains), four-state
  reset, VT share, idle power (14.4% at SS, 10.6% at FF against 15%), drop
  at 1.25 times the virus load, the clock report and the throughput
  figures pass or are written.
- CI runs lock, design, bench, mutants and coverage at both levels, the
  partition through detailed placement with its floorplan and scan check, and
  signoff's early checks on both levels.

Open (signoff/pending lists each miss with its figure; runs/top-route-4.rst
has the diagnosis, and runs/top-route-5.rst the fix for each cause, which
the flow of commit 655b1a4 has but no sign-off run has measured yet):
- Top setup -53.9 ps at SS on eight clock-gate enables behind
  slowpath_ready. The gate's clock is 160 ps early against the mean that the
  port budget counts from, and the ECO stage's hold repair put about
  100 ps of buffers on the port's shared net.
- Top hold -2.4 ps at FF on one path (head_part[1] to req_valid[1]): the
  repair's +8.1 ps did not survive the route after it.
- Top port skew 75.8 ps at SS against 50 ps on three east-bank registers
  that sit two repeaters behind their leaf buffer (161 ps on the earlier
  build), and clock slew 62.9 ps at TT on six pins behind a clock gate that
  the clock-tree stage cloned; the cloned cells' names hold a '/',
  which the flow's own parasitics reader does not match, so the ECO stage
  did not see that slew.
- Top data slew over 320 ps on 63 pins at SS (worst 634 ps): weak drivers
  on long nets from the west strip into the far partitions, whose
  repeaters repair placed over a partition and the ECO stage moved off it.
  Flat timing shows the cost: setup -109.2 ps into u_part1 on such a net.
- The top rebuilt with those fixes reached global route (setup -6.5 ps on
  the scan_out[2] path that the ECO stage gates, hold +8.0 ps, no overflow)
  and detailed route (no violations, after 2 h 31 min at 12 threads). Its
  ECO stage was started three times, for two faults that its first starts
  showed, and its GDS and sign-off are not done.
- In the flow mode, which leaves scan_mode free, the flow's timer still
  counts the paths from the partitions' last chain registers through the
  new scan-out gates (-34.2 ps at SS on scan_out[9]), which no sign-off mode
  has, and the ECO stage's setup repair spends its effort there.
- The clock-tree stage at the top still clones two clock gates, although
  every repair call skips gate cloning; the step that clones them is not
  found. The ECO stage renames them so that its extraction matches.
- The ECO stage needs a second full detailed route at the top (1 h 42 min
  in runs/top-route-4.rst), because the router routes every net again in a
  new session. The first route then serves only the ECO stage's
  extraction, yet it runs to the router's last iteration.
- `make signoff` from a clean checkout has not yet run to its end in one
  session. From commit 9259156 it built both levels to GDS with the same
  databases as the cached build and ran the sign-off command on both, and
  was stopped before the top's FF run and the own checks
  (runs/clean-build-1.rst). Started from commit eb62e25 and continued at
  655b1a4 (runs/top-route-5.rst), it was still in the top's ECO stage at
  the end of the session.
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
