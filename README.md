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
flow. The partition passes the full sign-off run (SIGNOFF PASS, run again
under the changed top bench in runs/top-route-11.rst). The top's latest
build (runs/top-route-11.rst: flow of commit 1662d46, RTL with the
bist_mode change) went through its ECO route, final stage, hand-off views
and sign-off, which says SIGNOFF FAIL: setup -15.2 ps at SS (4 endpoints,
-52.0 ps in top-route-10), hold -35.9 ps at FF and -12.4 ps at TT, port
skew 149.5 ps at SS on a crossbar skid leaf, clock slew 404.5 ps at TT on
eleven registers that the ECO stage's late-leaf step moved onto a far trunk
net, and 29 data pins over 320 ps at SS. Routing, LVS, DRC, parasitics,
drop and power pass. Of our own checks, flat timing (setup -22.0 ps, hold
-28.7 ps) and idle power at SS (15.3% against 15%) fail. Two ECO-stage
changes made after this build (setup sizing on the ECO global routes in a
second session, and one buffer kept beside the registers of a late leaf)
have been seen to global route or to the stage's clock edits only. The
figures below come from commit 1662d46's build unless a row says otherwise.

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test. The one change since
then closes the ingress on a one-cycle bist_mode pulse (the bench's bist
run failed on it); the top of runs/top-route-11.rst is built with it.

## Targets and results

Top figures come from the build of runs/top-route-11.rst (flow of commit
1662d46, RTL of 9aca08f), unless a row names another run. Our own checks (`make
checks`) ran on the final netlists and parasitics of both levels of that
build. The partition's figures equal those of its sign-off runs 8 and 9
(runs/partition-clock-1.rst), and a clean checkout builds that partition
bit for bit (runs/clean-build-1.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS), hold +4.8 ps (FF) | partition sign-off runs 8 and 9 |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off runs 8 and 9 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.24% VDD, 0.23% VSS at SS; 0.25% and 0.24% at FF | partition sign-off runs 8 and 9, FF run |
| Top timing, every mode, SS and FF, extracted | met | setup -15.2 ps (SS, func and bist, 4 endpoints, into u_part3); hold -35.9 ps (FF, 8 endpoints) and -12.4 ps (TT), bist_mode into ingress_open, a register of the late leaf below | top sign-off, runs/top-route-11.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 404.5 ps at TT (31 of 4,630 pins: eleven registers moved off clock-net repeaters onto a far trunk net); port skew 149.5 ps at SS (a crossbar skid leaf 200 ps late since the first route) | top sign-off |
| Top slew and capacitance | slew <= 320 ps | 29 pins over at SS, 27 at TT, 23 at FF, worst 568.8 ps (wire4505/A); capacitance met | top sign-off |
| Top routing, LVS, parasitics | no open net | pass | top sign-off |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | pass at SS and FF (figures of runs/top-route-10.rst: 0.93% VDD, 1.13% VSS at SS; 0.69% and 0.76% at FF) | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | pass (IR SCALE PASS); figures of runs/top-route-10.rst: 1.70% VSS, 1.46% VDD at SS; 1.24% and 1.17% at FF | `make checks`, ir_scale |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 15.3% SS (the top's own cells 16.5%), 11.5% FF | `make checks`, idle_power (FAIL) |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -22.0 ps (SS, func and bist); hold -28.7 ps (FF, func) | `make checks`, flat_timing (FAIL) |
| Clock insertion and skew (no derates) | reported | partition flops 356 to 443 ps (SS), SRAMs 323 to 364 ps; top flops 459 to 613 ps, the partitions' flops, flat, 523 to 655 ps (runs/top-route-10.rst; CLOCK REPORT PASS again on top-route-11) | `make checks`, clock_report |
| Throughput, workload | >= 1.0 headers/cycle | 1.000 | bench `workload` |
| Throughput, random spread | reported | 0.996 (12), 1.000 (16), 1.000 (24) | `make throughput` |
| Latency, uncontended | <= 12 cycles | 11 | bench `workload` |
| One hot queue | 1 verdict/cycle | 1.0 | bench `hot_queue` |
| Distinct queues in one bank | 0.5 headers/cycle (stated) | 0.5 in every bank | bench `hot_queue` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 30 and 19 (sign-off mutant runs of commit 1381f8d, and the same in CI on the RTL change of commit 9aca08f); the two partition survivors proved equivalent by our own proofs | sign-off mutants and `make mutant-proofs`, in CI |
| Control outputs after reset | never unknown | none unknown on both final netlists | `make checks`, reset_x |
| Scan chains | every chain flushes | all 14 chains pass on both final netlists | `make checks`, scan_flush |
| SLVT share | <= 32% each level | 0% at both levels (no SLVT cell is allowed to the flow) | `make checks`, vt_share |
| Partition cells | about 22,000 (estimate) | 5,979 logic cells synthesized, 8,343 placed with tree and repair | partition sign-off runs 8 and 9 |
| Top own cells | about 17,000 (estimate) | 18,120 synthesized at 12 slots (with the bist_mode change); cell area 3,680.5 um2 routed in runs/top-route-10.rst | top synthesis and sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (slack failed on hold at TT, which had no pending row; clocks and electrical open) | both sign-off runs |

## What is closed and what is open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Full RTL of both levels, frozen from commit 70127dc; the reference model and
  the self-checking testbench (twelve runs, all pass); two Murphi models
  (`make model`).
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
  clock-net repeaters off leaves over 50 ps late; repair slew,
  capacitance, setup at SS and hold at FF on the extraction with the new
  nets estimated; take its hold buffers off setup paths under the margin
  and repair hold again after strengthening slow nets; on the global
  routes, size up weak drivers and add repeaters on slow long nets where
  a spot off the partitions lies along their way; in a second session,
  repair setup by sizing on those routes (not yet routed); route in detail again, and fail on a net without guides or
  without a wire; the routed database is kept when nothing needs repair),
  fill, GDS (written without dates, so an unchanged database gives
  an unchanged file), abstracts one corner a session, and the hand-off
  views (`make views`).
- The partition passes the full sign-off run (SIGNOFF PASS, runs 8 and 9),
  and a clean checkout builds it bit for bit; the top's stages up to its
  ECO stage also came out identical in a clean checkout, and `make views`
  writes the hand-off views of both levels (runs/clean-build-1.rst).
- At the top: structure, equivalence, crossings, DRC, placement, grid,
  routing, LVS, parasitics, drop, power, bench, gate simulation, coverage
  and mutants pass (runs/top-route-11.rst); every failing item of its
  sign-off run now stands in signoff/pending.
- Our own checks on both final netlists of runs/top-route-11.rst: scan
  flush (14 chains, the partitions' through the scan-out gates), four-state
  reset, VT share, drop at 1.25 times the virus load, the clock report and
  the throughput figures pass or are written. Flat timing and idle power
  at SS fail (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, our
  mutant proofs, the partition through detailed placement with its
  floorplan and scan check, and signoff's early checks on both levels.

Open (signoff/pending lists each miss with its figure; runs/top-route-11.rst
has the build, the sign-off run and what each miss is):
- The top is not signed off: slack failed (hold at TT had no pending row)
  and clocks and electrical are open in its last run.
- Top setup -15.2 ps at SS on 4 endpoints into u_part3. The ECO stage read
  -101.1 ps on its global routes after its repair and routed without a
  further repair; the sizing step now in eco_route.tcl read -29.8 ps on
  those routes in a probe, and has not been routed.
- Top hold -35.9 ps at FF and -12.4 ps at TT, and clock slew 404.5 ps at
  TT on 31 pins: the ECO stage's late-leaf step moved eleven registers
  (req_valid[3], ingress_open, head_valid and others) past three clock-net
  repeaters onto a trunk net far from them. The step now keeps one buffer
  beside the registers; not yet routed.
- Top port skew 149.5 ps at SS on a crossbar skid leaf that arrives 200 ps
  after the mean since the first route; no step fixes it yet.
- Top data slew over 320 ps on 29 pins at SS (worst 568.8 ps), on nets for
  which the ECO stage's step on global routes found no spot off the
  partitions for a repeater.
- Flat timing fails: setup -22.0 ps at SS and hold -28.7 ps at FF
  (runs/top-route-11.rst).
- Idle standard-cell power is 15.3% of virus power at SS (limit 15%), the
  top's own cells 16.5%; mostly the top's clock network
  (runs/top-route-10.rst), not traced further.
- The ECO stage removes every signal wire before its route, the clock
  tree's too, so the clock arrivals after the stage are not those that its
  repair worked against.
- In the flow mode, which leaves scan_mode free, the flow's timer still
  counts the paths from the last chain registers through the scan-out
  gates to scan_out, which no sign-off mode has, and the ECO stage's setup
  repair spends its effort there; it also hides the clock-gate enable
  paths above behind them.
- The tree builder clones two clock gates at the top by itself (its
  "clock gate cloning" step, which has no option to turn it off in this
  OpenROAD build); the ECO stage renames the clones so that its extraction
  matches.
- The top's ECO route is a full detailed route (2 h 48 min at 12 threads
  in runs/top-route-10.rst), because that stage removes every signal wire
  and routes again. Keeping the unchanged wires gained no time on the
  partition (runs/top-route-5.rst), and a second detailed route in the
  same session routes every net again too (runs/top-route-10.rst). The
  first route now stops after its first pass, since it only feeds the
  ECO stage's extraction; that setting has not yet been through an ECO
  stage.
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
  argued equivalent in formal/mutants/README.md but not proved. The sweep's
  init_done term is now caught by the bist run's one-cycle bist_mode pulses.
- The partition's sign-off was run again under the changed top bench
  (SIGNOFF PASS); its layout is unchanged.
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
