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
latest build (runs/top-route-10.rst, flow and RTL of commit fcc5b55, over
the partition's derated, slew-tabled views) went through its ECO route,
final stage, hand-off views and sign-off, which says SIGNOFF FAIL: setup
-52.0 ps at SS (26 endpoints), hold -1.3 ps at FF (one scan hop), port
skew 65.2 ps and clock slew 83.4 ps at TT on bank registers that the ECO
stage moved off clock-net repeaters, and 13 data pins over 320 ps at SS.
Routing, LVS, DRC, parasitics, drop and power pass. Of our own checks,
flat timing (setup -51.3 ps, hold -4.2 ps) and idle power at SS (15.2%
against 15%) fail. Hold and port skew had
no pending row, which made the run FAIL rather than OPEN; each miss now
stands in signoff/pending. On the old views (runs/top-route-7.rst) the top
read better (setup -19.0 ps, clock slew 70.2 ps, hold and port skew met),
partly because those views read the partitions' inputs about 40 ps better
than flat timing does.

RTL is frozen from commit 70127dc: a change to the RTL now needs a reason
from a report, a review finding or a failing test. The one change since
then closes the ingress on a one-cycle bist_mode pulse (the bench's bist
run failed on it); the top has been rebuilt with it up to its first
route, and has not been signed off with it.

## Targets and results

Top figures come from the build of runs/top-route-10.rst (flow and RTL of
commit fcc5b55), unless a row names another run. Our own checks (`make
checks`) ran on the final netlists and parasitics of both levels of that
build. The partition's figures equal those of its sign-off runs 8 and 9
(runs/partition-clock-1.rst), and a clean checkout builds that partition
bit for bit (runs/clean-build-1.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition timing, every mode, SS and FF, extracted | setup and hold met | setup +5.2 ps (SS), hold +4.8 ps (FF) | partition sign-off runs 8 and 9 |
| Partition clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | 34.4 ps; port skew 40.9 ps, skew 81 ps, latency 389 ps (SS) | partition sign-off runs 8 and 9 |
| Partition static drop at the virus load | <= 0.6% (its share of 2.4%) | 0.24% VDD, 0.23% VSS at SS; 0.25% and 0.24% at FF | partition sign-off runs 8 and 9, FF run |
| Top timing, every mode, SS and FF, extracted | met | setup -52.0 ps (SS, func and bist, 26 endpoints: req_peer[101] into u_part3 behind an ECO repeater on a 178 um net, then the barrier payload into the verdict slots); hold -1.3 ps (FF, one scan hop) | top sign-off, runs/top-route-10.rst |
| Top clocks | slew <= 60 ps at TT; port registers within 50 ps of the mean | slew 83.4 ps at TT (6 of 4,627 pins, bank registers moved off clock-net repeaters); port skew 65.2 ps at SS and 53.5 ps at TT (2 of 440 port registers, the same bank registers) | top sign-off |
| Top slew and capacitance | slew <= 320 ps | 13 pins over at SS, 5 at TT and FF, worst 418.3 ps (wire4224/A); capacitance met | top sign-off |
| Top routing, LVS, parasitics | no open net | pass | top sign-off |
| Top static drop at the virus load | <= 1.8% (its share of 2.4%) | 0.93% VDD, 1.13% VSS at SS; 0.69% and 0.76% at FF | top sign-off and FF run |
| Drop at 1.25x virus, both levels | <= 3% | 1.70% VSS, 1.46% VDD at SS; 1.24% and 1.17% at FF (partition and top added) | `make checks`, ir_scale |
| DRC, equivalence, gate simulation | clean | pass at both levels (DRC: markers in rules that stock blocks break are not judged) | both sign-off runs |
| Idle standard-cell power | < 15% of virus, SS and FF | 15.2% SS (the top's own cells 16.3%, the partitions 13.7%), 11.5% FF | `make checks`, idle_power (FAIL) |
| Flat timing across the hierarchy | met, every mode, SS and FF | setup -51.3 ps (SS, func and bist, into u_part3 on the path that the views read at -52.0 ps); hold -4.2 ps (FF, a partition output into the crossbar) | `make checks`, flat_timing (FAIL) |
| Clock insertion and skew (no derates) | reported | partition flops 356 to 443 ps (SS), SRAMs 323 to 364 ps; top flops 459 to 613 ps, the partitions' flops, flat, 523 to 655 ps | `make checks`, clock_report |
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
| Top own cells | about 17,000 (estimate) | 18,074 synthesized at 12 slots; cell area 3,680.5 um2 routed | top sign-off |
| Partition utilization | 52% at floorplan, near square | 54.2% routed, 121.1 x 107.7 um | partition sign-off runs 8 and 9 |
| Channels | <= 12 um, plain | 11.88 um (horizontal), 11.99 um (vertical) | top floorplan |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (slack and clocks failed, electrical open), every miss now in signoff/pending | both sign-off runs |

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
  routes, size up weak drivers and add repeaters halfway along slow long
  nets; route in detail again, and fail on a net without guides or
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
  and mutants pass (runs/top-route-10.rst); every failing item of its
  sign-off run now stands in signoff/pending.
- Our own checks on both final netlists of runs/top-route-10.rst: scan
  flush (14 chains, the partitions' through the scan-out gates), four-state
  reset, VT share, drop at 1.25 times the virus load, the clock report and
  the throughput figures pass or are written. Flat timing and idle power
  at SS fail (see Open).
- CI runs lock, design, bench, mutants and coverage at both levels, our
  mutant proofs, the partition through detailed placement with its
  floorplan and scan check, and signoff's early checks on both levels.

Open (signoff/pending lists each miss with its figure; runs/top-route-10.rst
has the build, the sign-off run and what each miss is):
- The top is not signed off: slack and clocks failed and electrical is
  open in its last run; each miss now stands on a pending row.
- Top setup -52.0 ps at SS on 26 endpoints. The worst path runs through a
  repeater that the ECO stage's step on global routes put halfway along a
  178 um net; after the route it drives 41 fF with 227.5 ps of delay. That
  step guards hold only. The next paths start at the barrier payload
  registers, whose QN drives every verdict slot and whose clock reads over
  60 ps of slew behind an ICGx1 that the stage does not split.
- Top hold -1.3 ps at FF on one scan hop, read at +15.0 ps by the ECO
  stage before its full route.
- Top clock slew 83.4 ps at TT on six bank registers, and port skew
  65.2 ps at SS on two of them: the ECO stage moved them from clock-net
  repeaters onto their leaf buffers' nets, as in top-route-7, and no
  buffer goes beside them yet.
- Top data slew over 320 ps on 13 pins at SS (worst 418.3 ps, behind the
  repeater above).
- Flat timing fails: setup -51.3 ps at SS into u_part3 and hold -4.2 ps
  at FF at a partition output into the crossbar. Since the partition's
  views carry derated input checks tabled over input slew and a 250 ps
  input slew limit (runs/top-route-8.rst), flat timing and the top's
  sign-off agree within 1 ps on the worst setup path into a partition;
  on the old views of top-route-7 the sign-off read such pins up to
  107.3 ps better than flat timing. The worst flat hold path is one that
  the views read no worse than -1.3 ps (runs/top-route-10.rst).
- Idle standard-cell power is 15.2% of virus power at SS (limit 15%), up
  from 14.3% in the build of top-route-7; the top's own cells read 16.3%
  and the partitions 13.7%. Most of the top's idle power is its clock
  network (repeaters and tree buffers, runs/top-route-10.rst); which part
  grew since top-route-7 is not known.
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
- The RTL change for the one-cycle bist_mode pulse (under Closed) has
  passed the bench but has not been through the flow past global route. Every layout
  figure in this README comes from a top built before it.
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
