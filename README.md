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
flow. The partition was laid out and signed off in runs/layout-pass-1.rst,
and its RTL is unchanged since; the current flow gives its files again bit
for bit (runs/layout-pass-4.rst). The top was laid out again and run
through sign-off in runs/layout-pass-4.rst, from an empty build folder, on
RTL of commit 159ebef and flow of commit f12147b, at 12 threads.

On that build routing, LVS and DRC pass. The top's clock reaches the east
strip late: the trunk repeater wire4397 drives the
east strip's repeater 124 um away beside the south-east partition (564.6
ps of slew at SS), so the east strip's registers clock up to 243 ps after
the port registers' mean, and the top misses setup by 149.7 ps at SS and
hold at every corner (-42.8 ps SS, -64.4 ps TT, -88.7 ps FF). The new hold
stage read those misses on its extraction, and its repair stopped in its
incremental global route (GRT-0232, routing congestion too high); the
stage keeps the routed database when that happens, so the level is still
finished and signed off. These figures are worse than those of
runs/layout-pass-2.rst, the last build signed off before the changes of
runs/layout-pass-3.rst.

The partition passes its full sign-off run (SIGNOFF PASS, 28 items). The
top fails it (SIGNOFF FAIL) on setup and hold, and on clock port skew,
clock slew and data slew; routing, LVS, DRC, drop and the other checks
pass. signoff/pending lists each miss with its figure.

The RTL is changed only for a reason from a report, a review finding or a
failing test; the plan's RTL freeze section lists every change since the
freeze with the case that failed before it.

## Targets and results

Partition figures come from runs/layout-pass-1.rst, whose files the current
flow gives again bit for bit (signed off again on commit 862b99f, the same
figures, and again on the build of runs/layout-pass-4.rst); top sign-off
figures come from the build of runs/layout-pass-4.rst (RTL of 159ebef, flow
of f12147b). Our own checks (`make checks`) were not run on that build, and
their rows keep the figures of runs/layout-pass-2.rst (RTL of c27b135, flow
of 19835c9), as each row says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS, func and bist), +4,552.9 ps (SS, shift, scan_en timed); hold +4.8 ps (FF) | partition sign-off, runs/layout-pass-1.rst |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off, runs/layout-pass-1.rst |
| Partition power, virus window | reported | 29.27 mW at SS, 30.22 mW at FF | partition sign-off and FF run, runs/layout-pass-1.rst |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.45% VDD, 0.42% VSS at SS; 0.46% and 0.44% at FF (virus window) | partition sign-off and FF run, runs/layout-pass-1.rst |
| Top timing, every mode, SS and FF, extracted | met | setup -149.7 ps (SS, func and bist, 81 endpoints, the verdict ring's slot_free into a clock-gate clone's enable); shift met; hold -42.8 ps (SS, 24 endpoints), -64.4 ps (TT, 168), -88.7 ps (FF, 467) | top sign-off, runs/layout-pass-4.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 74.5 ps at TT (20 of 4,904 pins, worst u_east/u_verdict_buffer/queue[1][2]); port skew 242.6 ps at SS, 199.3 ps at TT, 174.7 ps at FF (425 of 439 port registers over at SS) | top sign-off, runs/layout-pass-4.rst |
| Top slew and capacitance | slew <= 320 ps | 18 pins over at SS, 8 at TT, 11 at FF, worst wire4396/A 573.9 ps and u_east/wire4384/A 564.6 ps (clock trunk repeaters); capacitance met | top sign-off, runs/layout-pass-4.rst |
| Top routing, LVS, parasitics | no open net | pass | top sign-off, runs/layout-pass-4.rst |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 1.61% VDD, 1.45% VSS at SS; 1.11% and 0.98% at FF | top sign-off and FF run, runs/layout-pass-4.rst |
| Drop at 1.25x virus, both levels | <= 3% | pass (IR SCALE PASS): 2.54% VDD, 2.34% VSS at SS; 1.93% and 1.77% at FF (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, ir_scale |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 14.8% SS, 11.0% FF (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, idle_power (PASS) |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -44.0 ps (SS, func), -33.1 ps (SS, bist) (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, flat_timing (FAIL, 8 problems) |
| Clock insertion and skew (no derates) | reported | top flops 557 to 768 ps at SS; the partitions' flops, flat, 696 to 793 ps (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, clock_report |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) on the current RTL (1,024 installed peers drawn uniformly, both readies at 1) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (CI of commit 0c3208f) | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 30 and 19 (CI of commit 0c3208f, the current RTL; the partition's sign-off run of runs/layout-pass-1.rst gives the same); the two partition survivors proved equivalent by our own proofs, the top survivor by an invariant of the east strip under four stated rules | sign-off mutants and `make mutant-proofs`, in CI |
| Control outputs after reset | never unknown | none unknown on both final netlists (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, reset_x |
| Scan chains | every chain flushes | all 14 chains pass on both final netlists (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, scan_flush |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) (runs/layout-pass-2.rst; not run on layout-pass-4) | `make checks`, vt_share |
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off runs 8 and 9 |
| Top own cells | about 17,000 (estimate) | 19,498 synthesized at 12 slots; cell area 3,972.8 um2 routed | top synthesis and sign-off, runs/layout-pass-4.rst |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (slack; clocks and electrical open) | both sign-off runs, runs/layout-pass-4.rst |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels; the reference model and the self-checking
  testbench (twelve runs, all pass on the current RTL); two Murphi models
  (`make model`).
- The stream ports are shut on edge 3 of a reset. hdr_ready and
  slowpath_valid come from port flops that take the reset one edge ahead
  of the units, so no transfer is accepted on edge 4 or later.
- The queue credit is 16 bits (-32,768 to 32,767), and the verdict's field
  shows it clamped to -128..127.
- hdr_ready falls on the first edge that samples bist_mode at 1, and the
  ingress stays closed until the sweeps that follow BIST have ended, also
  after a one-cycle bist_mode pulse.
- A header taken on the edge on which bist_mode rises is kept in the
  ingress and answered after the sweep. A queue bank issues no queue
  operation while bist_mode or its sweep is 1.
- Our own flow at both levels from synthesis to GDS: floorplan with fixed
  channel repeaters on the partitions' scan nets and the die margin beside
  the partitions closed to routing (the slow-path pins end 2 um short of
  it), power grid, a region that keeps the east strip's logic in the strip
  during global placement, scan swap and stitch, placement, clock tree
  with its branches balanced at the top (the clock mux and its select
  inverter kept from repair at the clk pin),
  global and detailed route, an ECO stage on the routed database (extract;
  hold the scan outputs at 0 outside test; split leaf clock nets whose wire
  sets the slew, delay leaves that arrive over 40 ps early and take the
  clock-net repeaters off leaves over 50 ps late, keeping one buffer
  beside their registers; feed a late clock gate from a nearby net of the
  tree instead of a repeater chain (not yet routed); repair slew,
  capacitance, setup at SS and hold at FF on the extraction with the new
  nets estimated; take its hold buffers off setup paths under the margin
  and repair hold again after strengthening slow nets; on the global
  routes, in two rounds, size up weak drivers and add a repeater halfway
  along the global route of each slow long net; in a second session,
  repair setup by sizing on those routes; route in detail again, and fail on a net without guides or
  without a wire; the routed database is kept when nothing needs repair),
  at the top a hold stage on the routed database (in up to two rounds:
  extract, repair hold at SS, TT and FF where a corner reads under 3 ps,
  with a delay buffer at each endpoint that repair leaves short, and route
  only the nets on new cells among the wires kept; a route that stops on
  a pin without an access point runs again with that pin's net too),
  fill, GDS (written without dates, so an unchanged database gives
  an unchanged file), abstracts one corner a session, and the hand-off
  views (`make views`).
- The partition passes the full sign-off run on the current RTL and flow
  (SIGNOFF PASS, runs/layout-pass-1.rst), with scan_en timed in shift and
  power and drop over the virus window. Its stages came out identical
  after the clock-tree stage's change, and a clean checkout built the
  earlier partition bit for bit (runs/clean-build-1.rst).
- Shift mode holds only scan_mode by case analysis (nothing at the
  partition), so scan_en is timed against scan_clk with the 4 ns budget.
  Power and drop are taken over the workload's virus window at both
  levels. The bumps stand on one 50 um grid, VDD and VSS alternating, and
  the top's sources were generated again for it.
- Our own checks on both final netlists of runs/layout-pass-2.rst (not
  run on the build of runs/layout-pass-4.rst): scan
  flush, four-state reset, VT share, idle power (14.8% at SS), drop at
  1.25 times the virus load, the clock report and the throughput figures
  pass or are written. Flat timing fails (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, our
  mutant proofs, the partition through detailed placement with its
  floorplan and scan check, and signoff's early checks on both levels.

Open (signoff/pending lists each sign-off miss with its figure):
- The top's sign-off misses on the build of runs/layout-pass-4.rst: setup
  -149.7 ps at SS in func and bist (81 endpoints; the verdict ring's
  slot_free into a clock-gate clone's enable), hold at every corner
  (-42.8 ps SS, -64.4 ps TT, -88.7 ps FF; 467 endpoints at FF), clock port
  skew 242.6 ps at SS (425 of 439 port registers), clock slew 74.5 ps at
  TT on 20 pins, and data slew on 18 pins at SS (worst 573.9 ps). Their
  common cause on that build is the clock trunk: the repeater wire4397 in
  the vertical channel drives the east strip's trunk repeater
  u_east/wire4384, 124 um away beside the south-east partition, with
  62.8 fF, and both of its loads read over 560 ps of slew at SS, so the
  east strip clocks up to 243 ps after the port registers' mean. This has
  not been mended.
- The top's hold stage does not yet repair the top: on that build its
  repair found 587 endpoints under 6 ps and stopped after about 15 minutes
  with GRT-0232 (routing congestion too high) in the incremental global
  route around it; the stage then keeps the routed database. Its detailed
  route among the kept wires was run only on copies of the partition, where
  it took about as long as the partition's full route (15 min at 4 threads
  against 12 min at 8), so at the top it may take as long as the ECO route
  session. Its retry on DRT-1231 has not been reached in a run.
- After the clock tree on that build, the crossbar's clock gate
  u_east/u_crossbar/_1471_ hangs on a leaf buffer that the clock-tree
  stage's legalization moved 58.6 um off a partition, and its registers
  launch about 290 ps after bank 2's gate clock at SS (-101.6 ps after the
  tree); the ECO stage's late-gate step did not take it.
- Flat timing fails: setup -44.0 ps at SS in func and -33.1 ps in bist
  (8 problems, runs/layout-pass-2.rst); our own checks were not run on the
  build of runs/layout-pass-4.rst.
- The global route stage's own report reads -133.3 ps at SS on
  head_header[84] into req_peer[94] after its last incremental route,
  where repair had read -16.9 ps just before; the net's 99 fF global
  route was not examined. Later stages do not show it.
- The ECO stage removes every signal wire before its route, the clock
  tree's too, so the clock arrivals after the stage are not those that its
  repair worked against.
- In the flow mode, which leaves scan_mode free, the flow's timer still
  counts the paths from the last chain registers through the scan-out
  gates to scan_out, which no sign-off mode has, and the ECO stage's setup
  repair spends its effort there; it also hides the clock-gate enable
  paths above behind them.
- The tree builder clones clock gates at the top by itself (its "clock
  gate cloning" step, which has no option to turn it off in this OpenROAD
  build). On the current RTL it left eight clones in the verdict ring
  without a net on CLK; the clock-tree stage joins such a clone to its
  original's clock net (commit d6e74d0), and the ECO stage renames the
  clones so that its extraction matches.
- The top's ECO route is a full detailed route (2 h 26 min at 12 threads
  in runs/top-route-12.rst, 1 h 48 min in runs/layout-pass-4.rst), because that stage removes every signal wire
  and routes again. Keeping the unchanged wires gained no time on the
  partition (runs/top-route-5.rst), and a second detailed route in the
  same session routes every net again too (runs/top-route-10.rst). The
  first route stops after its first pass, since it only feeds the ECO
  stage's extraction (runs/top-route-11.rst and top-route-12.rst were
  built on it).
- No uninterrupted `make signoff` from a clean checkout has run here. The
  build of runs/layout-pass-4.rst started from an empty build folder, in
  parts: the partition, then the top's stages with the partition's views
  held as up to date (make -o) while the partition was built again from
  its global route after a flow change (identical files); the top's global
  route and its hold stage were each run again after a change. At 12
  threads the top took about 1 h from floorplan to the end of its global
  route (clock tree 6 min, global route 28 min), first route 13 min, ECO
  repair 20 min and route session 1 h 57 min, hold stage 12 min to its
  stop, final stage and views 5 min, sign-off 23 min beside the FF run
  (8 min); the partition's full flow takes about 15 min at 8 threads and
  its sign-off about 20 min.
- The 15 ps ECO hold margin at the top took 598 hold buffers in
  runs/layout-pass-2.rst.
- Clock buffers that the tree builder names with an escaped '/'
  (clkbuf_leaf_*_u_east\/gated_clk) are not found by the clock-tree
  stage's padding query (STA-0349), so they get no padding.
- Mutant survivors. Sign-off still counts three: a queue bank's busy read
  term at the top, and at the partition one bit of the write buffer's
  bitmap word and the request counter's reset. The last two are proved
  equivalent by our own proofs (formal/mutants, `make mutant-proofs`),
  which sign-off does not read: the bitmap bit is never read by classify
  or BIST before it is written, and the counter clears within the reset
  that the top stretches to eight cycles (the same proof with a one-cycle
  reset at the partition's pins fails, as expected). The busy read term is
  covered by an induction on the east strip alone (`busy_read`): whenever
  a bank's read stage is its sole work, its queue operation is not pending
  and ring_busy holds the gate open, so neither reader of busy can tell
  the term. The step from that invariant to the mutant's outputs is
  argued, not checked by the solver, and the proof assumes four slot rules
  of the partitions, slow path and dispatcher that are read from the RTL
  but not proved (formal/mutants/README.md). The sweep's init_done term is
  caught by the bist run's one-cycle bist_mode pulses.
- The crossbar's hold on a bank while bist_mode is 1 (ahead of the sweep)
  is only reached by a hit already in flight when bist_mode rises, which
  the Modes rule excludes, so no bench case exercises that term. The bist
  run's queue operations all start from a queue at 0 and 0, so only the
  hit after each one tells the cleared table from the old one.
- The edge-4 transfer check skips resets in scan mode, where the core runs
  on scan_clk, and the check that all three port signals are 0 after
  edge 3 is made only in the reset_ports case. The config_race run is now
  71,640 cycles (the credit_count descent past -32,768), which lengthens
  gate simulation and mutant runs.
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
| `make part-gds`, `make top-gds` | each level through clock tree, route, ECO (at the top also the hold stage), fill and GDS |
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
