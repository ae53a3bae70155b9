Top: the ECO stage mended on the misses of top-route-5
=======================================================

The top's sign-off run of runs/top-route-5.rst failed on one unrouted net,
setup, port skew and data slew. This round finds a cause for each in the
cached databases of that build, changes only the ECO stage (so that the
cached first route, 5_2_route.odb, stands), and runs the top's ECO stage,
final stage, views and sign-off again in the same clean clone.

Causes
------

Each probe below read the cached databases of top-route-5 at 2 to 4
threads and wrote nothing into the build.

* Repair timed new nets as wireless. The ECO stage read its extraction and
  no estimate, so every net that repair made had no parasitics: the log
  of top-route-5 has ``[WARNING EST-0027] no estimated parasitics. Using
  wire load models.`` before hold repair. A probe that estimated every net
  first and then read the same extraction over it read the same worst
  slack as the stage (setup -38.76 ps at SS, hold -13.76 ps at FF), so the
  extraction replaces the estimate net by net. Hold repair on that state
  put in 362 buffers, not 808, and left slowpath_ready's worst clock-gate
  path at +38.5 ps at SS with the buffers' wires counted.
* Estimating before the stage's own edits stops repair. The first start
  of the ECO stage with the estimate failed in repair_design and
  repair_timing with ``[ERROR EST-0104] inconsistent parasitics state``,
  with and without an incremental global route around it. On the
  partition (its own extraction, 3 to 4 threads) the error came back
  whenever cells were added with odb after the estimate, and not without
  such edits; estimating after the edits and reading the extraction again
  let repair run::

      estimate, extraction, repair                      repair_design ok, repair_timing ok
      estimate, extraction, do-not-touch clock nets     ok, ok
      estimate, extraction, three buffers added by odb  EST-0104, EST-0104
      extraction, three buffers, estimate, extraction   ok, ok

* The unrouted net: a full global route of top-route-5's ECO database
  (scan_out_gated_2 had no guides) gave the net three guides on M1 and M2
  in 6 seconds and left no signal net without guides.
* Port skew: on the extraction of the first route, the registers' mean
  clock arrival is 545.6 ps at SS. Six leaf buffers have all their
  registers more than 45 ps away from it, each a clock-wire repeater of the
  clock-tree stage: wire4416 (11 registers, 478 to 482 ps, among them the
  three port registers of the port-skew miss), wire4413 (471 ps), wire4411
  (485 ps) and wire4409 (494 ps) early, wire4386 (615 ps) and wire4388
  (620 ps) late. The stage's branch balance had set them on placement
  estimates.
* Data slew: net6110 in the final SPEF has 8.06 kOhm and 45.3 fF. Its
  driver wire6114 had been moved off u_part2 into the vertical channel,
  and its loads are in the west strip; a global route of the net runs up
  the vertical channel on M3, west along the horizontal channel on M2 and
  down the west side, round the partition. The placement estimate, which
  runs the net straight, read it under the 250 ps at which the stage
  strengthens a driver. On global routes of the ECO database the pin read
  528 ps, and 49 cell pins read over 300 ps (sign-off found 9 over 320 ps
  on the extraction).

Changes to the ECO stage
------------------------

* After its clock and scan edits, the stage estimates every net and reads
  its extraction again, so that repair times new and changed nets with
  estimated wires (commits 99ebb64 and 55bf951; the incremental global
  route around repair is gone, 05bfd75).
* A leaf clock buffer whose registers all arrive more than 40 ps before the
  mean at SS gets a chain of BUFx2 delay cells at its input, one for each
  30 ps of the gap, as the clock-tree stage's branch balance does.
* After repair, every signal wire is removed and the level is routed
  globally from the start (with pin access, as in the global-route stage),
  not by the incremental route.
* On the global routes, a buffer or inverter that drives a cell pin over
  300 ps is sized up (BUFx12f or INVx8), legalized, and the level is routed
  globally again. The stage logs its worst setup and hold on the global
  routes before the detailed route.

ECO stage, first and second start
----------------------------------

The clean clone of top-route-5 still held that build's stages. It was
brought to commit 99ebb64 (only the ECO script differs in the flow), and
the stage was started by hand as the Makefile starts it (its hash
written first, 12 threads), so that the partition's stages, whose ECO
script also changed, could run beside it (``make part-abstract``, 3
threads; the partition's ECO stage again kept its routed database, and
its views came out with the same content, so the top's floorplan hash
did not change).

The first two starts stopped in repair, with and without the incremental
global route around it::

    [ERROR EST-0104] inconsistent parasitics state
    repair_design: EST-0104
    Error: eco.tcl, 405 EST-0104

The partition probe above found the cause, and the stage now estimates and
reads its extraction again after its clock and scan edits (commit
55bf951).

ECO stage, third start
----------------------

Commit 55bf951, 12 threads, from the cached 5_2_route.odb::

    ECO: clock leaf wire4416, 11 registers at 481.9 ps at the latest against a mean of 545.6 ps at SS, 2 delay stages
    ECO: clock leaf wire4413, 1 registers at 471.1 ps ..., 2 delay stages
    ECO: clock leaf wire4409, 5 registers at 494.2 ps ..., 2 delay stages
    ECO: clock leaf wire4411, 6 registers at 485.1 ps ..., 2 delay stages
    ECO: clock leaf clkbuf_1_0__f__1105_, 4 registers at 505.4 ps ..., 1 delay stages
    ECO: clock leaf clkbuf_1_0__f_u_slow_path\/_2066_, 5 registers at 504.8 ps ..., 1 delay stages
    ECO: setup -38.8 ps at SS, hold -13.8 ps at FF, 154 slew and 0 capacitance misses,
    1 weak clock gates, 2 slow clock leaves, 6 early clock leaves, 12 ungated scan outputs before repair
    ECO: setup -52.4 ps at SS and hold -32.0 ps at FF after the clock and scan edits
    [INFO RSZ-0038] Inserted 36 buffers in 62 nets.
    final | ... |  -46.220 |        0.0 |     -113.2 |      4 | scan_out[9]
    [INFO RSZ-0032] Inserted 678 hold buffers.           hold +15.0 ps at FF
    Slow nets strengthened: 165 of 166
    ECO: 948 new or resized cells
    ECO: 7 drivers sized up on the global routes
    ECO: on the global routes, setup -62.0 ps at SS and hold 3.6 ps at FF

With the new nets' wires counted, hold repair took 678 buffers (808 in
top-route-5). The four setup misses after repair are again the flow
mode's paths through the scan-out gates to scan_out. One of the seven
sized drivers was a hold buffer (hold6121, BUFx2 made BUFx12f); the stage
no longer sizes hold buffers (commit 1fd3bae, after this build). The log
of that step printed some slews after earlier swaps, not before; that is
mended in the same commit.

The detailed route reached no violations after 2 h 19 min at 12 threads
(9,806 violations after the first pass, then 1,664, 1,043, 73, 7, 7 and
0), and the stage's check found no signal net without guides before the
route and none without a wire after it. The final stage's own timer read
setup -18.2 ps at SS (slowpath_ready into u_slow_path/_3644_/ENA) and
hold -5.1 ps at FF.

.. image:: pictures/rdv_top_route6_final.png

The final top: west and east strips, the four partitions as abstracts in
their 2x2 cluster with the plain channels, the banks' SRAMs along the east
edge.

Sign-off
--------

The partition's sign-off run (3 threads, beside the route) gave SIGNOFF
PASS with the figures of runs 8 and 9 again (setup +5.24 ps, hold +4.79
ps, 23.448 mW), and its FF run 23.956 mW and 0.25% drop.

``make views`` then wrote the top's final stage, GDS, views and the
hand-off views, and the top's two sign-off runs ran side by side
(``signoff run signoff/rdv_top.toml -j 9``, 39 minutes, and the FF run with
``--only power,ir -j 5``)::

    SIGNOFF FAIL rdv_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, record;
    open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=-0.014716 hold_slack_ns=-0.005149 power_mw=116.16 wire_length_um=2.9326e+05 cell_area_um2=3523.7

Routing, LVS and parasitics failed only on the pending rows of the open
net, which is now routed ("nothing fails under the pending row ...: remove
the row"), and record on the setup figure, which moved from the recorded
-39.2 ps by more than its tolerance of 20 ps. The rows were removed, the
pending rows of setup, port skew and slew were written anew and one for
hold added, and a second run of the same build with ``--record`` (10
threads, its own folder, 34 minutes) wrote the figures to
runs/signoff.csv::

    SIGNOFF OPEN rdv_top (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

=========================  ======================================  ======================================
Item                       top-route-5 (flow 655b1a4)              this build (flow 55bf951)
=========================  ======================================  ======================================
open nets                  1 (scan_out_gated_2)                    0
setup, SS                  -39.2 ps, 4 endpoints (slowpath_ready)  -14.7 ps, 3 endpoints (slowpath_ready)
hold, FF                   +2.6 ps (met)                           -5.1 ps, 2 endpoints (scan hops)
clock slew, TT             51.4 ps (met)                           52.6 ps (met)
port skew, SS              69.9 ps, 3 of 440, early                75.4 ps, 2 of 440, late
data slew over 320 ps, SS  9 pins, worst 722 ps                    15 pins, worst 387 ps
drop at SS, VDD and VSS    0.93% and 1.13%                         0.93% and 1.13%
drop at FF, VDD and VSS    0.73% and 0.76%                         0.71% and 0.76%
power at SS / FF           116.15 mW / 118.85 mW                   116.16 mW / 118.86 mW
cell area                  3,526.9 um2                             3,523.7 um2
hold buffers, ECO stage    808                                     678
=========================  ======================================  ======================================

What each remaining item is:

* Setup: slowpath_ready reaches the slow path's clock-gate enables through
  four hold buffers (hold6124, hold6125 and u_slow_path/hold6126 from the
  ECO stage, hold5242 from the clock-tree stage, about 130 ps), and the
  gate's clock arrives about 155 ps before the mean arrival that the port's
  input budget counts from. Hold repair may not leave a path under 20 ps of
  setup slack on the stage's timer, which now counts the new nets' wires,
  so the route took at least 35 ps from this path. The stage removes every
  signal wire before its route, the clock tree's included, so the clock
  arrivals after the ECO stage are not those that it repaired against.
* Hold: two scan-shift hops from u_header_store entry registers to
  slow-path registers' SI miss by 5.1 and 1.0 ps at FF in every mode. Each
  runs through a BUFx12f (slew_buffer_33, slew_buffer_30) that the stage's
  slew step put in after its hold repair, and the capture clock arrives
  about 77 ps after the launch clock.
* Port skew: the early leaves of top-route-5 no longer miss. The two port
  registers over the limit are now late: u_east/g_bank[0].u_bank/
  buffer_state[1][2] and the register beside it hang on wire4386 (BUFx6f)
  behind max_length4387 (BUFx3), two clock-wire repeaters that the
  clock-tree stage's clock-net repair put between their leaf buffer and
  these registers 40 um away; they arrive 75 ps after the mean (550.8 ps at
  SS). The probe of the first route had read this leaf at 615 ps; the
  stage has no step for a late leaf.
* Data slew: 15 pins at SS (6 at TT, 5 at FF), worst 387 ps on
  u_east/barrier_payload[13]'s D, then _2033_/Y (379 ps) and _1575_/Y
  (370 ps). The pin of net6110 (722 ps in top-route-5) reads 328 ps behind
  a BUFx12f. Neither of the stage's two estimates ranks these nets as the
  extraction does; their drivers are not yet inspected.

Own checks
----------

``make checks`` on this build's final netlists and parasitics:

* Scan flush passes on all 14 chains, the four-state reset simulation
  passes (no control output unknown), and the SLVT share is 0% at both
  levels.
* Flat timing runs again, now that every net has parasitics, and fails:
  setup -42.7 ps at SS in func and bist (-133.8 ps in all), worst into
  u_part1 at its input hold buffer u_part1/hold2320/A, and hold -5.1 ps at
  FF, the two scan hops that sign-off also reports. The worst setup path
  runs from the top's req_peer[43] register (its driver _1771_, an INVx8,
  drives 45.7 fF to the partition pin with 142.6 ps of slew) through four
  hold buffers and the input buffer at u_part1's input, hold2320 to
  hold2150 (the first 217.7 ps with the wire, 354 ps in all), into
  u_part1/s1_follows. Those
  buffers are the partition's own, put in for hold at the top.

  ::

      Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS   Into setup    Out setup    Into hold     Out hold
      func   SS          -42.7     -133.8       16.0        0.0        -42.7         26.4         48.4         60.2
      func   FF          219.3        0.0       -5.1       -6.2        241.3        450.9         13.6         22.1

* The clock report passes: the top's flops arrive at 510.3 to 640.9 ps at
  SS (skew 130.6 ps) and the partitions' flops, flat, at 529.7 to 659.6 ps.
* Idle standard-cell power is 14.3% of virus power at SS and 10.6% at FF
  (limit 15%), and the drop at 1.25 times the virus load, partition and
  top added, is at most 1.70% (VSS at SS; limit 3%).
* Throughput at ring depths 12, 16 and 24: 1.000 with the workload at each
  depth, and 0.996, 1.000 and 1.000 with random spread.

The IR maps of the top (runs/pictures/rdv_top_ir_VDD.png and
rdv_top_ir_VSS.png) are written again from this run.

Not done in this round
----------------------

* The top is not signed off: setup, hold, port skew and data slew stand in
  signoff/pending, and flat timing fails beside them.
* The stage's clock-net reroute: every signal wire is removed before the
  ECO route, the clock tree's too, so the clock arrivals after the stage
  differ from those that its repair worked against.
* The flow mode still times the paths through the scan-out gates to
  scan_out, and the stage's setup repair spends its effort there.
* The build spans two sessions and two thread counts (the partition's
  stages before its ECO at 8 threads, the top's ECO stage at 12, the
  partition's ECO, final stage and views at 2 to 12), and the top's ECO stage
  was started by hand as the Makefile starts it. It is not one
  uninterrupted ``make signoff`` from a clean checkout.
