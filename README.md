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
flow. The current RTL (commit ab731c1) mends two faults that new bench
cases showed: the stream ports took a transfer on the edge on which the
units' reset acts, and the queue credit lost its count at -128 and 127.
Shift mode now times scan_en, power and drop are averaged over the
workload's virus window, and the bumps stand on one 50 um grid.

On that RTL and the flow of commit d6e74d0 (runs/layout-pass-1.rst), the
partition was built again and passes its full sign-off run (SIGNOFF PASS).
The top was built through its clock tree (setup -70.6 ps at SS, hold
+8.2 ps at FF on the flow's timer), and its global route stage had not
finished when this was written: repair_design stops part-way on a
repeater that it cannot legalize over a partition (DPL-0036) and leaves
122 slew and capacitance misses, so the stage's setup repair started from
-1,136.5 ps. The
top of the current RTL has no detailed route, ECO stage, views, sign-off
run or run of our own checks. Its sign-off figures below come from the
previous build (runs/top-route-12.rst: flow of commit e8ac4a0, RTL of
9aca08f), which had neither change, and are marked so.

The RTL is changed only for a reason from a report, a review finding or a
failing test. The changes since commit 70127dc close the ingress on a
one-cycle bist_mode pulse (the bench's bist run failed on it), shut the
stream ports one edge before the units clear (reset_ports), keep the
16-bit credit (credit_count), and give each queue bank a copy of the
barrier payload for timing.

## Targets and results

Partition figures come from runs/layout-pass-1.rst (RTL of ab731c1, flow of
d6e74d0). Top figures and our own checks (`make checks`) come from the build
of runs/top-route-12.rst (flow of commit e8ac4a0, RTL of 9aca08f, before the
port reset, the 16-bit credit, the virus window, scan_en in shift and the
bump grid), unless a row names another run; they are not figures of the
current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS, func and bist), +4,552.9 ps (SS, shift, scan_en timed); hold +4.8 ps (FF) | partition sign-off, runs/layout-pass-1.rst |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off, runs/layout-pass-1.rst |
| Partition power, virus window | reported | 29.27 mW at SS, 30.22 mW at FF | partition sign-off and FF run, runs/layout-pass-1.rst |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.45% VDD, 0.42% VSS at SS; 0.46% and 0.44% at FF (virus window) | partition sign-off and FF run, runs/layout-pass-1.rst |
| Top timing, every mode, SS and FF, extracted | met | setup -15.5 ps (SS, func and bist, 4 endpoints, hdr_data[111] into head_part[1]); hold -38.1 ps (SS), -26.5 ps (TT) and -24.7 ps (FF, 8 endpoints), bist_mode into u_control.bist_mode_q | top sign-off, runs/top-route-12.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 60.7 ps at TT (4 of 4,630 pins, barrier payload registers); port skew 136.9 ps at SS (a crossbar skid leaf behind a clock gate fed through five repeaters from a leaf 200 um away) | top sign-off |
| Top slew and capacitance | slew <= 320 ps | 12 pins over at SS, 6 at TT and at FF, worst 526.7 ps (wire4521/A), and u_part3/req_peer[1] 466.3 ps against its 250 ps pin limit; capacitance met | top sign-off |
| Top routing, LVS, parasitics | no open net | pass | top sign-off |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | pass at SS and FF (worst 1.13% at SS in runs/top-route-12.rst; runs/top-route-10.rst: 0.93% VDD, 1.13% VSS at SS, 0.69% and 0.76% at FF) | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | pass (IR SCALE PASS): 1.70% VSS, 1.46% VDD at SS; 1.24% and 1.25% at FF | `make checks`, ir_scale |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 15.3% SS (the top's own cells 16.6%), 11.5% FF | `make checks`, idle_power (FAIL) |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -31.5 ps (SS, func and bist); hold -24.2 ps (SS, shift), -22.6 ps (SS, func), -19.6 ps (FF, func) | `make checks`, flat_timing (FAIL) |
| Clock insertion and skew (no derates) | reported | partition flops 356 to 443 ps (SS), SRAMs 323 to 364 ps; top flops 652 to 900 ps and the partitions' flops, flat, 731 to 864 ps (runs/top-route-12.rst) | `make checks`, clock_report |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) on the current RTL (1,024 installed peers drawn uniformly, both readies at 1) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (CI of commit d6e74d0) | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 30 and 19 (CI of commit d6e74d0, the current RTL; the partition's sign-off run of runs/layout-pass-1.rst gives the same); the two partition survivors proved equivalent by our own proofs, the top survivor by an invariant of the east strip under four stated rules | sign-off mutants and `make mutant-proofs`, in CI |
| Control outputs after reset | never unknown | none unknown on both final netlists | `make checks`, reset_x |
| Scan chains | every chain flushes | all 14 chains pass on both final netlists | `make checks`, scan_flush |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) | `make checks`, vt_share |
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off runs 8 and 9 |
| Top own cells | about 17,000 (estimate) | 19,475 synthesized at 12 slots on the current RTL (runs/layout-pass-1.rst; 18,120 before the 16-bit credit and the payload copy); cell area 3,680.5 um2 routed in runs/top-route-10.rst | top synthesis and sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS (runs/layout-pass-1.rst); top not run on the current RTL (FAIL in runs/top-route-12.rst: slack, clocks and electrical) | both sign-off runs |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels; the reference model and the self-checking
  testbench (twelve runs, all pass on the current RTL); two Murphi models
  (`make model`).
- The stream ports are shut on edge 3 of a reset. Before, hdr_ready and
  slowpath_valid were still 1 on edge 4, when the units clear, and a
  header and a slow-path request transferred into logic in reset. The port
  flops now take a reset one edge ahead of the units, so all three port
  signals come straight from flops. A bench-wide check fails any transfer
  on edge 4 or later, and the reset_ports case (end of the reset_mid run)
  fails on the old RTL and passes now.
- The queue credit is 16 bits (-32,768 to 32,767), and the verdict's field
  shows it clamped to -128..127. Before, the 8-bit credit held at both
  bounds and lost the count of posted buffers. The credit_count case (end
  of the config_race run) covers both cases of the loss and both 16-bit
  bounds, fails on the old RTL and passes now.
- A header offered right after a one-cycle bist_mode pulse was taken and
  lost, because hdr_ready stayed 1 for a cycle after the pulse and the
  ingress reopened on the old sweep status for three more (bench run
  `test=bist_offer`: "drain timed out: 0 to send, 1 verdicts and 1
  slow-path requests outstanding"). The port now drops the ingress skid
  buffer's ready flop on its own edge, and the ingress stays closed for
  four edges after the port falls, until the sweeps' status has fallen.
  The bist run now ends with that case and passes; each half of the change
  alone still fails it.
- Our own flow at both levels from synthesis to GDS: floorplan with fixed
  channel repeaters on the partitions' scan nets, power grid, scan swap and
  stitch, placement, clock tree with its branches balanced at the top,
  global and detailed route, an ECO stage on the routed database (extract;
  hold the scan outputs at 0 outside test; split leaf clock nets whose wire
  sets the slew, delay leaves that arrive over 40 ps early and take the
  clock-net repeaters off leaves over 50 ps late, keeping one buffer
  beside their registers; feed a late clock gate from a nearby net of the
  tree instead of a repeater chain (not yet routed); repair slew,
  capacitance, setup at SS and hold at FF on the extraction with the new
  nets estimated; take its hold buffers off setup paths under the margin
  and repair hold again after strengthening slow nets; on the global
  routes, size up weak drivers and add repeaters on slow long nets where
  a spot off the partitions lies along their way; in a second session,
  repair setup by sizing on those routes; route in detail again, and fail on a net without guides or
  without a wire; the routed database is kept when nothing needs repair),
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
- Our own checks on both final netlists of runs/top-route-12.rst: scan
  flush (14 chains, the partitions' through the scan-out gates), four-state
  reset, VT share, drop at 1.25 times the virus load, the clock report and
  the throughput figures pass or are written. Flat timing and idle power
  at SS fail (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, our
  mutant proofs, the partition through detailed placement with its
  floorplan and scan check, and signoff's early checks on both levels.

Open (signoff/pending lists each sign-off miss with its figure):
- The top of the current RTL has not been laid out past its clock tree.
  Its global route stage had not finished:
  repair_design stops part-way on a repeater over a partition that
  it cannot legalize (DPL-0036; its progress report ends at 10,000 of
  23,239 nets) and leaves 122 slew and capacitance misses (worst
  1,203.6 ps), a second call stops the same way, and setup repair on the
  routes went from -1,136.5 ps to -280.0 ps in about 1 h 30 min, with
  hold repair from -195.0 ps still running (runs/layout-pass-1.rst). No detailed route, ECO stage,
  views, sign-off run or own checks exist for it. Power and drop over the
  virus window, the new bump grid, scan_en in shift and the port reset
  are therefore not measured at the top.
- The figures of the previous top build (runs/top-route-12.rst, RTL of
  9aca08f), which the pending rows give: SIGNOFF FAIL with setup
  -15.5 ps at SS, hold -38.1 ps at SS, -26.5 ps at TT and -24.7 ps at FF
  on bist_mode into u_control.bist_mode_q, port skew 136.9 ps at SS on a
  crossbar skid leaf, clock slew 60.7 ps at TT on four barrier payload
  registers, and data slew on 12 pins at SS (worst 526.7 ps on nets along
  the gap under the south partitions; u_part3/req_peer[1] 466.3 ps
  against its 250 ps pin limit).
- Flat timing fails: setup -31.5 ps at SS and hold -24.2 ps at SS and
  -19.6 ps at FF (runs/top-route-12.rst).
- Idle standard-cell power is 15.3% of virus power at SS (limit 15%), the
  top's own cells 16.6%; mostly the top's clock network
  (runs/top-route-10.rst), not traced further.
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
  in runs/top-route-12.rst), because that stage removes every signal wire
  and routes again. Keeping the unchanged wires gained no time on the
  partition (runs/top-route-5.rst), and a second detailed route in the
  same session routes every net again too (runs/top-route-10.rst). The
  first route stops after its first pass, since it only feeds the ECO
  stage's extraction (runs/top-route-11.rst and top-route-12.rst were
  built on it).
- No uninterrupted `make signoff` from a clean checkout has run. The
  build of runs/top-route-10.rst was made in parts through the Makefile's
  targets, its ECO stage started again on the cached first route after a
  first attempt was stopped. End to end the two levels take about 6.5 h
  at 8 and 12 threads (partition 45 min, top to global route 50 min,
  first route 1 h 49 min at four passes, ECO repair 20 min and route
  2 h 48 min, final stage and views 8 min, top sign-off 32 min).
- Clock buffers that the tree builder names with an escaped '/'
  (clkbuf_leaf_*_u_east\/gated_clk) are not found by the clock-tree
  stage's padding query (STA-0349), so they get no padding.
- The 15 ps ECO hold margin at the top took 678 hold buffers, against 125
  at 8 ps in top-route-4.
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
  but not proved (formal/mutants/README.md). Found on the way and not
  checked with a trace: a queue operation or hit in a bank's read stage
  when bist_mode starts the sweep is dropped, and its slot waits for good. The sweep's
  init_done term is now caught by the bist run's one-cycle bist_mode pulses.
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
