Top: flow fixes for the misses of the first signed-off top
===========================================================

The top's sign-off run of runs/top-route-4.rst was open on setup, hold,
port skew, clock slew and data slew, and each miss had a cause in that
record. This round puts a fix for each cause into the flow (commits
eb62e25, ae64e88, 9675dab and 655b1a4) and builds both levels again from a
clean clone with an empty build folder, since the machine's build cache was
gone.

Fixes
-----

* Setup -53.9 ps at SS: ECO hold repair had put about 100 ps of buffers on
  slowpath_ready's shared net, ahead of a clock-gate enable. The ECO stage
  now repairs hold with a 20 ps setup margin and repairs setup again after
  it.
* Hold -2.4 ps at FF: +8.1 ps after repair became -2.4 ps after the full
  reroute. The ECO stage's hold margin at the top is now 15 ps.
* Port skew 75.8 ps at SS: placement-stage repair_design had put
  max_length4390 and wire4389 between a leaf buffer and three port
  registers. At the top the clock nets are now do-not-touch while repair
  runs, in the placement, global-route and ECO stages.
* Clock slew 62.9 ps at TT: an ICGx1 had been cloned
  (clone_1_u_east/_986_), and the flow's SPEF reader could not match its
  '/'-named nets. Top-route-4 put the clone in the placement stage, whose
  setup repair now takes the level's options (-skip_gate_cloning at the
  top), and split clock leaves get flat names. This build showed that
  diagnosis to be wrong (see below); the ECO stage now renames the clones.
* Data slew on 63 pins at SS: INVx2 drivers on nets over the partitions,
  whose repeaters had been moved off them. After its repair the ECO stage
  gives every net that reads over 250 ps at SS (placement estimate) a strong
  driver: INVx8 or BUFx12f in place of an inverter or buffer, or a BUFx12f
  behind any other driver.
* The flow's own scan_mode-to-scan_out path: the flow SDC now has no setup
  path from scan_mode to scan_out in the flow mode.
* A stale sign-off after an unchanged level's final stage: the GDS is now
  written again without dates.

Every sign-off mode holds scan_mode by case analysis (0 in func and bist, 1
in shift), so the flow mode's new false path from scan_mode to scan_out
removes a path that no sign-off mode times.

While the top routed, the ECO stage's new steps were tried on a copy of the
top's global-route database, on placement parasitics (not the stage's own
extraction). That found four BUFx2 that drive nothing, left by scan
stitching on a tie net from the west strip, whose 170 um wire read 417 ps
at SS. The stage now removes buffers that drive nothing (not the clock
tree's dummy loads, which a first version removed too: 279 clkload cells)
and gives a load more than 20 um from its tie cell a tie of its own::

    ECO: _2075_ (BUFx2_ASAP7_75t_L) drives nothing, removed      (and _2076_ to _2078_)
    before: slew misses 25
    Slow nets strengthened: 189 of 191
    after: slew misses 0
    check_placement: legal after detailed_placement

Partition
---------

The clean clone built the partition at 8 threads (``make part-gds
part-abstract``, 22 minutes). Its placement stage now reads the level's
clock settings, which leave the partition's repair as it was, and its ECO
stage again kept the routed database::

    ECO: setup 5.7 ps at SS, hold 4.8 ps at FF, 0 slew and 0 capacitance misses,
    0 weak clock gates, 0 slow clock leaves, 0 ungated scan outputs before repair
    build/rdv_part/6_final.gds: written without dates, 26035388 bytes

A sign-off run of that partition (``signoff run signoff/rdv_part.toml -j 3``
to a folder of its own) gave the figures of runs 8 and 9 exactly::

    SIGNOFF PASS rdv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    setup_slack_ns=0.00524 hold_slack_ns=0.004794 power_mw=23.448 wire_length_um=75243

Top
---

``make signoff NUM_CORES=12`` then started in the same clone (commit
eb62e25; ae64e88, which changes only the ECO script, was pulled before the
ECO stage). Figures from the flow's own timer:

===================  =========  ==========  =========  ========  ======  =======================
Stage                WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC     Note
===================  =========  ==========  =========  ========  ======  =======================
detailed placement   +3.6       0                                        ideal clocks
clock tree           -41.7      -154        +7.9                         21,032 cells
global route         -6.5       -9          +8.0       0                 21,355 cells
detailed route                                                    2      still iterating
===================  =========  ==========  =========  ========  ======  =======================

The worst path after global route is the functional path into
scan_out[2] that the ECO stage's scan-out gates remove (the same path as in
top-route-4); the next is -2.2 ps into the verdict buffer. Clock nets were
kept from repair in the placement stage (119 nets before the tree) and the
global-route stage (969 after it), and no repair cell from before the tree
stands on a clock net. The four ``wire`` cells on clock nets after the tree
(wire4372, wire4374, wire4375, wire4434) are absent from the placed
database and first appear in the clock-tree stage, whose repair_clock_nets
repeats clock wires over 50 um.

The first detailed route ran much longer than before at 12 threads::

    Number of violations = 9905     (iteration 0, 33 min)
    Number of violations = 1549     (24 min)
    Number of violations = 1127     (19 min)
    Number of violations = 58       (27 min, mostly on one thread)
    Number of violations = 3, 2, 2  (6, 3 and 3 min)

It reached no violations after 2 h 31 min at 12 threads. The ECO stage
removes every signal wire and routes again, so the first route serves only
the ECO stage's extraction, and its last iterations on two violations took
about 40 minutes for nothing.

.. image:: pictures/rdv_top_route5_first_route.png

The first route: the west and east strips, the four partitions as
abstracts, and the channel repeaters in the plain channels between them.

Cloned clock gates
------------------

The ECO stage's extraction then showed the same unmatched names as in
top-route-4::

    [WARNING STA-1650] build/rdv_top/5_3_eco_input.spef line 51276, net clonenet_1_u_east/_490_ not found.
    [WARNING STA-1650] build/rdv_top/5_3_eco_input.spef line 81740, net clone_1_u_east/u_clock_gate.u_icg not found.

The placed database has no cell named ``clone*``; after the clock-tree stage
there are two, clone_1_u_east/_986_ (ICGx1) and
clone_1_u_east/u_clock_gate.u_icg (ICGx4). Neither repair_timing table in
that stage's log reports a cloned gate, so the step that clones them is not
yet found. The ECO stage was stopped a few minutes in, and it now renames
cells and nets named ``clone*`` with a '/' before it extracts (commit
9675dab)::

    ECO: clone_1_u_east/_986_ renamed clone_1_u_east__986_
    ECO: clonenet_1_u_east/_490_ renamed clonenet_1_u_east__490_

``make signoff`` was started again from that commit. Because the ECO script
changed, the partition's ECO, final and view stages ran again first.

ECO stage, second start
-----------------------

With the names fixed, the stage saw the clone's slow clock pins and sized
the gate up::

    ECO: u_east/barrier_payload[10]$_DFF_P_/CLK is over 60.0 ps behind ICGx1_ASAP7_75t_R, not split
    ECO: setup -38.8 ps at SS, hold -13.8 ps at FF, 154 slew and 0 capacitance misses,
    1 weak clock gates, 2 slow clock leaves, 4 ungated scan outputs before repair

Its repair then ran as planned (the flow's own extraction and timer)::

    [INFO RSZ-0032] Inserted 808 hold buffers.           hold +15.0 ps at FF
    final | ... |  -20.543 |    -4943.9 |      -25.1 |      2 | scan_out[9]
    ECO: _2075_ (BUFx2_ASAP7_75t_L) drives nothing, removed   (and three more)
    Slow nets strengthened: 165 of 166
    ECO: 1048 new or resized cells

The 15 ps hold margin took 808 buffers, against 125 at 8 ps in top-route-4.
The one setup miss left was the functional path from a partition's last
chain register to scan_out[9], which the scan-out gates did not cover,
since they were placed only behind the top's own chains. The stage was
stopped again at the start of its route, and it now gates every scan_out
pin whose chain ends on a scan flop or a partition (commit 655b1a4).

The third start gated all twelve pins and repaired as before::

    ECO: setup -38.8 ps at SS, hold -13.8 ps at FF, 154 slew and 0 capacitance misses,
    1 weak clock gates, 2 slow clock leaves, 12 ungated scan outputs before repair
    final | ... |  -34.206 |        0.0 |      -70.6 |      4 | scan_out[9]
    [INFO RSZ-0032] Inserted 808 hold buffers.
    Slow nets strengthened: 165 of 166
    ECO: 1062 new or resized cells

The four setup misses left in the flow's timer run from a partition's last
chain register through the new gate's data input to scan_out. The flow
mode leaves scan_mode free, so it times that path; every sign-off mode
holds scan_mode by case analysis (0 in func and bist, where the gate's
output is constant, and 1 in shift, where the budget is 4,000 ps), so none
of them has it. The stage's route started at 14:19 and was still running
at the end of the session.

Where the clones come from
--------------------------

A probe ran the clock-tree stage's script up to the tree builder on the
placed top (3_3_place.odb, 2 threads, nothing written), with the builder's
debug group for gate cloning switched on::

    set_debug_level CTS "clock gate cloning" 1

The tree builder clones a clock gate itself when the registers behind it
fall into two clusters; no repair step is involved::

    [DEBUG CTS-clock gate cloning] Threshold = 177958
    [DEBUG CTS-clock gate cloning] Found 2 clusters
    [DEBUG CTS-clock gate cloning] Original cell u_east/_986_
    [DEBUG CTS-clock gate cloning] Creating clone clone_1_u_east/_986_ from u_east/_986_
    [DEBUG CTS-clock gate cloning] Found 2 clusters
    [DEBUG CTS-clock gate cloning] Original cell u_east/u_clock_gate.u_icg
    [DEBUG CTS-clock gate cloning] Creating clone clone_1_u_east/u_clock_gate.u_icg from u_east/u_clock_gate.u_icg

Every other gate gave one cluster and no clone. ``clock_tree_synthesis`` in
this OpenROAD build has no option that turns the step off (its help lists
none), so the ECO stage's renaming stays.

Can the ECO route keep the unchanged wires?
-------------------------------------------

The ECO stage removes every signal wire before it routes, which costs a
full detailed route (about 2.5 h at the top). Two probes on a copy of the
partition's routed database (3 threads; 175 hold buffers forced in by a
20 ps hold margin, new cells legalized with the others locked, and only the
nets that repair touched routed again) tested whether the router could keep
the other wires:

* With the stage's extraction first, the router's first pass read 94,385
  violations at 30% of the die. This is the behaviour that made the stage
  remove every wire.
* With placement estimates and no extraction, the first pass ended at 1,071
  violations and the second at 287, but they took 60 and 67 CPU minutes
  against 42 and 63 in the partition's full route. The probe was stopped
  there.

Keeping the wires gains no time here, because the router's early passes
work on the whole die either way. That extraction in the same session
spoils the kept wires is a finding of these probes, and the cause is not
known.

ECO stage, fourth start, and sign-off
------------------------------------

The third start died with the session. In the next session the cached
build was still there, and ``make signoff NUM_CORES=12`` was started again
in the same clone (commit b18fc21, whose flow is that of 655b1a4). The
partition's stages were all up to date, so the top's ECO stage ran again
from the cached 5_2_route.odb, with the same repair as the third start::

    ECO: setup -38.8 ps at SS, hold -13.8 ps at FF, 154 slew and 0 capacitance misses,
    1 weak clock gates, 2 slow clock leaves, 12 ungated scan outputs before repair
    final | ... |  -34.206 |        0.0 |      -70.6 |      4 | scan_out[9]
    [INFO RSZ-0032] Inserted 808 hold buffers.
    Slow nets strengthened: 165 of 166
    ECO: 1062 new or resized cells

Its route reached no violations after 2 h 39 min at 12 threads (10,671
violations after the first pass, 1,593, 1,394, 95, then single figures;
the last passes ran mostly on one thread). The final stage's own timer then
read setup -50.3 ps at SS (the flow-mode path into scan_out[2], then
slowpath_ready into the slow path's clock gates at -28.7 ps) and hold
+2.6 ps at FF.

.. image:: pictures/rdv_top_route5_final.png

The final top with its fill: west and east strips, the four partitions as
abstracts, the banks' SRAMs along the east edge.

The sign-off run of the partition gave SIGNOFF PASS with the figures of
runs 8 and 9 again. The top's run (``signoff run signoff/rdv_top.toml -j
12``, about 35 minutes)::

    SIGNOFF FAIL rdv_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, clocks, record;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=-0.039174 hold_slack_ns=0.002569 power_mw=116.15 wire_length_um=2.9421e+05 cell_area_um2=3526.9

=========================  ======================================  ======================================
Item                       top-route-4 (flow 6f26202)              this build (flow 655b1a4)
=========================  ======================================  ======================================
setup, SS                  -53.9 ps, 8 endpoints                   -39.2 ps, 4 endpoints (slowpath_ready)
hold, FF                   -2.4 ps, 1 endpoint                     +2.6 ps (met)
clock slew, TT             62.9 ps, 6 pins                         51.4 ps (met)
port skew, SS              75.8 ps, 3 of 440                       69.9 ps, 3 of 440 (east_rst_n)
data slew over 320 ps, SS  63 pins, worst 634 ps                   9 pins, worst 722 ps
open nets                  0                                       1 (scan_out_gated_2)
drop at SS, VDD and VSS    0.93% and 1.13%                         0.93% and 1.13%
drop at FF, VDD and VSS    0.82% and 0.76%                         0.73% and 0.76%
power at SS / FF           116.10 mW / not compared                116.15 mW / 118.85 mW
=========================  ======================================  ======================================

What each remaining item is:

* Setup: slowpath_ready reaches the slow path's clock-gate enables through
  five hold buffers (hold6128, hold6123, hold6124 and u_slow_path/hold6125
  from the ECO stage, hold5242 from the clock-tree stage), about 165 ps in
  all. After repair the ECO stage's own timer had these paths met; after
  the route that followed, the flow's timer reads -28.7 ps and sign-off
  -39.2 ps. The hold margin of 15 ps and a setup margin of 20 ps did not
  hold through a full reroute.
* Port skew: east_rst_n and ten other registers hang on net4412, which
  wire4416, a BUFx6f clock-wire repeater from the clock-tree stage, drives
  straight from the level-3 tree net clknet_3_6_0_clock_registers_regs.
  They skip the leaf level and arrive 70 ps before the mean (548.2 ps at
  SS); 3 of them are port registers.
* Data slew: 9 pins at SS, worst 722 ps on net6110 (u_slow_path/_2151_/A2
  and a slow-path skid register), driven by wire6114, a BUFx2 that the ECO
  stage's repair added. Whether that net was the one of 166 that the stage
  did not strengthen is not checked.
* Open net: scan_out_gated_2, from the ECO stage's gate scan_out_gate_2 to
  the output buffer output3937 (made a BUFx12f by the same stage), has no
  wire in the routed database. The router reported no violation and no
  warning for it; the other eleven gated nets are routed. Routing, LVS and
  parasitics each fail on this one net, and the cause is not found.
* Record: cell area 3,526.9 um2 against the recorded 3,453.9 (2.1%), from
  the 808 hold buffers and the strong drivers. A second sign-off run of
  the same build with ``--record`` (4 threads, its own folder, 105 minutes)
  gave the same figures and verdict on every other check and wrote them to
  runs/signoff.csv.

To find where the net was lost, the ECO stage was run again on a copy of
the cached 5_2_route.odb up to its incremental global route (12 threads,
same repair), and the guides were listed::

    PROBE: scan_out_gated_2 has 0 guides
    PROBE: scan_out_gated_3 has 5 guides
    PROBE: scan_out_gated_1 has 5 guides
    PROBE: 1 signal nets without guides: scan_out_gated_2

The incremental global route gave this one net no guides, and the detailed
router then skipped it without a warning. The net's two pins are 0.2 um
apart in x, in two rows. A second probe opened another incremental
session after the first and disconnected and reconnected one of the net's
pins, which marks it for routing; the net still had no guides::

    PROBE: before 1 nets without guides: scan_out_gated_2
    PROBE: after touch 1 nets without guides: scan_out_gated_2

The ECO stage now checks for nets without guides before its detailed
route and fails on one (seen to fail, exit 1, on this build's
5_3_eco.odb, and to pass on 5_2_route.odb). How to give such a net its
guides is not settled.

A check for such nets (every signal net with two or more pins must have
a wire) was run as a probe on this build's databases: it finds
scan_out_gated_2 and nothing else of 22,496 nets in 5_3_eco.odb, and
nothing in 5_2_route.odb (21,600 nets) or in the partition's 5_3_eco.odb
(8,841 nets). The ECO stage now runs it after its route and fails when a
net has no wire; in this form, too, it was seen to fail (exit 1) on this
build's ECO database and to pass on its first route. It has not yet run
inside a build.

Own checks (``make checks`` on this build's final netlists and
parasitics):

* Scan flush passes: all 14 chains, the partitions' through the new
  scan-out gates.
* The four-state reset simulation passes (no control output unknown), and
  the SLVT share is 0% at both levels.
* Flat timing and the clock report fail: each refuses to time the top with
  a loaded net that has no parasitics (scan_out_gate_2/Y), so this build has
  no flat-timing figure. The figures of runs/top-route-4.rst are not
  carried over.
* Idle standard-cell power is 14.2% of virus power at SS and 10.4% at FF
  (limit 15%), and the drop at 1.25 times the virus load, partition and top
  added, is at most 1.70% (VSS at SS; limit 3%).
* Throughput at ring depths 12, 16 and 24: 1.000 with the workload at each
  depth, and 0.996, 1.000 and 1.000 with random spread.

The IR maps of the top (runs/pictures/rdv_top_ir_VDD.png and
rdv_top_ir_VSS.png) are written again from this run.

Not done in this round
----------------------

* The top is not signed off: setup, port skew, data slew and the open net
  above stand in signoff/pending. The open net also stops flat timing and
  the clock report.
* ``make signoff`` ran from the clean clone's cached stages to its end in
  this session, but the build as a whole spans three sessions and two
  thread counts (the partition's stages before its ECO at 8 threads, the
  rest at 12), so it is not yet one uninterrupted run from a clean
  checkout.
