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

The design is **not signed off**. Both levels go from RTL to GDS with our
own flow. The partition was laid out and signed off in runs/layout-pass-1.rst,
and its RTL is unchanged since; a fresh checkout of commit ee5fa06 gives its
files again bit for bit (runs/layout-pass-5.rst). The top was laid out again
in runs/layout-pass-5.rst, on RTL of commit 159ebef and flow of commit
ee5fa06, at 12 threads, from the placement of runs/layout-pass-4.rst, and
run through sign-off.

On that build the clock trunk runs in the channels and each strip has a
register tree of its own, so no top clock net crosses a partition. Hold is
met at every corner and in every mode (+4.9 ps at FF), and routing, LVS,
DRC, drop and power pass. The top is not signed off: it misses setup at
SS (-35.4 ps, 77 endpoints), clock port skew (155.3 ps at SS on one
register of 441), clock slew (79.7 ps at TT on 22 pins, worse than on any
earlier build) and data slew (9 pins at SS). Its sign-off run read SIGNOFF
FAIL, on the pending hold row, which had nothing left under it and was
removed; with the current signoff/pending, which lists each miss with its
figure, a run of slack, clocks, electrical and record alone reads those
three open and the record passing. The partition passes its
full sign-off run (SIGNOFF PASS, 28 items).

The RTL is changed only for a reason from a report, a review finding or a
failing test; the plan's RTL freeze section lists every change since the
freeze with the case that failed before it.

## Targets and results

Partition figures come from runs/layout-pass-1.rst, whose files the current
flow gives again bit for bit (signed off again on commit 862b99f, the same
figures, and again on the build of runs/layout-pass-4.rst, which a fresh
checkout of commit ee5fa06 gives again). Top sign-off figures and the
figures of our own checks (`make checks`, on both levels' final netlists)
come from the build of runs/layout-pass-5.rst (RTL of 159ebef, flow of
ee5fa06).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS, func and bist), +4,552.9 ps (SS, shift, scan_en timed); hold +4.8 ps (FF) | partition sign-off, runs/layout-pass-1.rst |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off, runs/layout-pass-1.rst |
| Partition power, virus window | reported | 29.27 mW at SS, 30.22 mW at FF | partition sign-off and FF run, runs/layout-pass-1.rst |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.45% VDD, 0.42% VSS at SS; 0.46% and 0.44% at FF (virus window) | partition sign-off and FF run, runs/layout-pass-1.rst |
| Top timing, every mode, SS and FF, extracted | met | setup -35.4 ps (SS, func and bist, 77 endpoints, -744.8 ps in all; bank 2's update_barrier into the verdict ring's result[5][6]); shift met; hold met at every corner, +4.9 ps (FF) | top sign-off, runs/layout-pass-5.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 79.7 ps at TT (22 of 4,904 pins, worst u_east/u_verdict_buffer/queue[6][2]); port skew 155.3 ps at SS, 120.0 ps at TT, 100.0 ps at FF (1 of 441 port registers over, u_east/u_verdict_buffer/queue[0][0]) | top sign-off, runs/layout-pass-5.rst |
| Top slew and capacitance | slew <= 320 ps | 9 pins over at SS, 6 at TT, 5 at FF, worst wire4208/A 466.5 ps and place3067/A 419.9 ps at SS; capacitance met | top sign-off, runs/layout-pass-5.rst |
| Top routing, LVS, parasitics | no open net | pass | top sign-off, runs/layout-pass-5.rst |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 1.61% VDD, 1.45% VSS at SS; 1.11% and 0.98% at FF | top sign-off and FF run, runs/layout-pass-5.rst |
| Drop at 1.25x virus, both levels | <= 3% | pass (IR SCALE PASS): 2.57% VDD, 2.34% VSS at SS; 1.96% and 1.77% at FF | `make checks`, ir_scale, runs/layout-pass-5.rst |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 11.6% SS, 8.0% FF | `make checks`, idle_power (PASS), runs/layout-pass-5.rst |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -35.4 ps (SS, func and bist, -745.2 ps in all); hold met, +4.8 ps (FF) | `make checks`, flat_timing (FAIL, 6 problems), runs/layout-pass-5.rst |
| Clock insertion and skew (no derates) | reported | top flops 515.9 to 709.7 ps at SS; the partitions' flops, flat, 576.2 to 663.5 ps; the four partition clock pins 224.0 to 224.5 ps | `make checks`, clock_report, runs/layout-pass-5.rst |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) on the current RTL (1,024 installed peers drawn uniformly, both readies at 1) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (CI of commit 0c3208f) | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 30 and 19 (CI of commit 0c3208f, the current RTL; the partition's sign-off run of runs/layout-pass-1.rst gives the same); the two partition survivors proved equivalent by our own proofs, the top survivor by an invariant of the east strip under four stated rules | sign-off mutants and `make mutant-proofs`, in CI |
| Control outputs after reset | never unknown | none unknown on both final netlists | `make checks`, reset_x, runs/layout-pass-5.rst |
| Scan chains | every chain flushes | all 14 chains pass on both final netlists | `make checks`, scan_flush, runs/layout-pass-5.rst |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) | `make checks`, vt_share, runs/layout-pass-5.rst |
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off runs 8 and 9 |
| Top own cells | about 17,000 (estimate) | 19,498 synthesized at 12 slots; cell area 3,779.3 um2 routed | top synthesis and sign-off, runs/layout-pass-5.rst |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (the stale pending hold row; slack, clocks and electrical open with the current signoff/pending) | both sign-off runs, runs/layout-pass-4.rst (partition) and runs/layout-pass-5.rst (top) |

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
  (at the top a trunk of firm repeaters in the channels to the partitions'
  clock pins and a tap in each strip, one register tree per strip, clock
  gates with registers in both strips split in two, branches balanced, and
  the clock mux and its select inverter kept from repair at the clk pin),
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
- The top's hold is met at SS, TT and FF in every mode on the build of
  runs/layout-pass-5.rst (+4.9 ps at FF), and no top clock net crosses a
  partition there.
- Our own checks on both final netlists of runs/layout-pass-5.rst: scan
  flush, four-state reset, VT share, idle power (11.6% at SS), drop at
  1.25 times the virus load, the clock report and the
  throughput figures pass or are written. Flat timing fails (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, our
  mutant proofs, the partition through detailed placement with its
  floorplan and scan check, and signoff's early checks on both levels.

Open (signoff/pending lists each sign-off miss with its figure):
- The top's sign-off misses on the build of runs/layout-pass-5.rst: setup
  -35.4 ps at SS in func and bist (77 endpoints, -744.8 ps in all; bank 2's
  update_barrier into the verdict ring's result[5][6]), clock port skew
  155.3 ps at SS on one of 441 port registers (u_east/u_verdict_buffer/
  queue[0][0], 692.9 ps against a mean of 537.6 ps), clock slew 79.7 ps at
  TT on 22 pins, and data slew on 9 pins at SS (worst 466.5 ps). Setup,
  port skew and clock slew are worse than on runs/layout-pass-2.rst
  (-18.1 ps, 82.9 ps, 66.8 ps), and clock slew is worse than on every
  earlier build. The slow clock pins are in the verdict ring, on chains of
  clock-net repair's repeaters along the east strip's west edge: wire4421
  (BUFx6f) drives net4417 over 75 um to seven queue registers and the next
  repeater. Not mended.
- Flat timing fails: setup -35.4 ps at SS in func and bist (6 problems,
  runs/layout-pass-5.rst); hold is met (+4.8 ps at FF).
- The hold stage's repair did not run on the build of runs/layout-pass-5.rst,
  whose hold met its trigger at every corner. Its incremental global route
  now may end over capacity (it stopped with GRT-0232 before); that path,
  its detailed route among the kept wires at the top and its retry on
  DRT-1231 have not been run at the top.
- The global route stage's own report reads -23.9 ps at SS after its last
  incremental route on the build of runs/layout-pass-5.rst, where its
  repair had read -14.6 ps just before (-133.3 against -16.9 ps on
  runs/layout-pass-2.rst); the cause was not examined.
- The ECO stage removes every signal wire before its route, the clock
  tree's too, so the clock arrivals after the stage are not those that its
  repair worked against.
- In the flow mode, which leaves scan_mode free, the flow's timer still
  counts the paths from the last chain registers through the scan-out
  gates to scan_out, which no sign-off mode has, and the ECO stage's setup
  repair spends its effort there; it also hides the clock-gate enable
  paths above behind them.
- The tree builder clones clock gates by itself (its "clock gate cloning"
  step, which has no option to turn it off in this OpenROAD build). At the
  top the clock-tree stage now splits the gates whose registers stand in
  both strips itself, and on runs/layout-pass-5.rst the builder cloned
  none; a clone without a net on CLK would be joined to its original's
  clock net, and the ECO stage renames clones so that its extraction
  matches.
- The top's ECO route is a full detailed route (2 h 26 min at 12 threads
  in runs/top-route-12.rst, 1 h 48 min in runs/layout-pass-4.rst, 2 h 6 min
  in runs/layout-pass-5.rst), because that stage removes every signal wire
  and routes again. Keeping the unchanged wires gained no time on the
  partition (runs/top-route-5.rst), and a second detailed route in the
  same session routes every net again too (runs/top-route-10.rst). The
  first route stops after its first pass, since it only feeds the ECO
  stage's extraction (runs/top-route-11.rst and top-route-12.rst were
  built on it).
- No uninterrupted `make signoff` from a clean checkout has run here, so
  the record, signoff/pending and the figures above come from a build made
  in parts. The top of runs/layout-pass-5.rst was built from the placement
  of runs/layout-pass-4.rst (its placement repair stage ran again and gave
  the same figures), with the partition's views held as up to date (make
  -o); a fresh checkout of the same commit built the partition's files
  again bit for bit. At 12 threads the top's clock tree took 27 min, its
  global route 35 min, first route 17 min, ECO repair 14 min and route
  session 2 h 12 min, the hold stage (measuring only) 2 min, the final
  stage and views 5 min, sign-off 23 min beside the FF run; our own checks
  took 14 min. A `make signoff` from a clean checkout would take about
  five hours here, most of it in the top's two detailed routes.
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
