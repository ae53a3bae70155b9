top-route-11: the top with the bist_mode RTL change, signed off
===============================================================

Build of commit 1662d46 (RTL of 9aca08f, the one-cycle bist_mode change;
the partition's cached build, unchanged; the top's first route stopped
after pass 0). Placement at 2 threads, tree, global route and first route
at 3 (top-route-10, "Top with the RTL change"), ECO stage at 12 threads,
final stage, views and sign-off at 12. Commit 1662d46 changes the ECO
stage's repeater step on global routes: a repeater goes on a spot off the
partitions along one of the two L-shaped routes from its driver to its far
loads, or not at all (route_repeater_29 of top-route-10 had been moved
60 um off its halfway spot to its driver's side).

.. image:: pictures/rdv_top_route11_final.png

ECO stage
---------

Before repair, on the extracted first route: setup -38.3 ps at SS, hold
-13.2 ps at FF, 45 slew misses, 1 weak clock gate, 3 slow, 2 early and 1
late clock leaves. After the clock and scan edits -121.3 / -76.0 ps, after
repair -17.9 / +15.0 ps (589 new or resized cells). The step on global
routes sized 22 drivers and added 6 repeaters; for 28 slow nets it found
no spot off the partitions and added none. On the new global routes the
stage read -101.1 ps of setup (flow mode) and -28.2 ps of hold. The
detailed route took 3 h 30 min (partly beside other runs)::

    pass        0      1      2      3      4      5      6
    markers   9,298  1,582  1,147     91      8      8      0

The final stage's timer (flow mode) read -10.8 ps setup at SS and -36.4 ps
hold at FF, and 11 registers' clock pins at 410 ps of slew.

Sign-off
--------

``signoff run signoff/rdv_top.toml -j 12 --record``::

    SIGNOFF FAIL rdv_top (not signed off): 26 passed; failed: slack; open: clocks, electrical
    setup/func/SS   -15.2 ps, req_peer[85] (QN) to u_part3/req_peer[1]; 4 endpoints, -30.5 ps in all
    hold/func/FF    -35.9 ps, bist_mode to ingress_open (D); 8 endpoints, -198.5 ps in all
    hold/bist/FF    -19.6 ps, req_kind[4] (QN) to u_slow_path/gen_input[3].u_skid.skid_valid (SI)
    hold/func/TT    -12.4 ps, bist_mode to ingress_open (D); 5 endpoints
    port_skew/SS    149.5 ps, u_east/u_crossbar/g_skid[1].u_skid.skid_data[14] (844 ps against a mean of 695 ps)
    clock slew/TT   404.5 ps, req_valid[3] (CLK); 31 of 4,630 pins over 60 ps
    data slew/SS    29 pins over 320 ps, worst wire4505/A 568.8 ps, place3746/A 461.7 ps

Hold at TT had no pending row, so the run failed rather than stayed open.
Power, drop (SS and the FF run), routing, LVS, DRC, parasitics, bench,
gate simulation, equivalence, coverage and mutants pass. Power 118.83 mW.

======================================  ==================  ==================
Item                                    top-route-10        this build
======================================  ==================  ==================
setup, SS                               -52.0 ps, 26 ends   -15.2 ps, 4 ends
hold, FF                                -1.3 ps, 1 end      -35.9 ps, 8 ends
hold, TT                                met                 -12.4 ps, 5 ends
port skew, SS                           65.2 ps             149.5 ps
clock slew, TT                          83.4 ps, 6 pins     404.5 ps, 31 pins
data slew over 320 ps, SS               13 pins             29 pins
power (virus, SS)                       116.27 mW           118.83 mW
======================================  ==================  ==================

What the misses are:

* Setup improved: the worst paths into u_part3 no longer pass a repeater
  standing beside its driver.
* Clock slew: the late-leaf step moved the eleven registers of net4754
  (req_valid[3], head_valid, ingress_open, init_all_q, bist_hold_q and
  four slow-path skid registers) past three clock-net repeaters (wire4758,
  wire4759, wire4760) onto clknet_3_1_0_clock_registers_regs, a trunk net
  far from them. The stage had read 11.6 ps of slew there, on wires of the
  first route that did not reach them; routed, they read 404 to 410 ps.
* Hold at FF and TT: the worst hold ends are these same registers
  (ingress_open from the bist_mode port), whose clock now arrives late.
* Port skew: the crossbar's second skid leaf (clknet_1_0__leaf of
  u_east/u_crossbar/_0756_, an ICGx1 that synthesis made for the skid
  load enable) arrived 200 ps after the mean already on the first route
  (852.7 ps against 649.1 ps at SS); nothing in the ECO stage moves a late
  leaf that has no repeater chain.
* Data slew: wire4505/A and place3746/A, and 27 more pins, on nets for
  which the step on global routes found no spot off the partitions.

Own checks
----------

``make checks`` on this build::

    SCAN FLUSH PASS, RESET X PASS, CLOCK REPORT PASS, VT SHARE PASS, IR SCALE PASS
    own checks failed: flat-timing idle-power

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
    func   SS          -22.0      -74.7       18.5        0.0
    func   FF          226.2        0.0      -28.7     -156.8
    bist   SS          -22.0      -61.6       18.5        0.0
    bist   FF          226.3        0.0      -19.6      -43.6

    slow   top     22671   1.276 mW idle   7.726 mW virus   16.5%
    slow   total   56043   2.114 mW        13.823 mW        15.3%  FAIL
    fast   total   56043   2.479 mW        21.593 mW        11.5%  PASS

The partition's full sign-off was run again under the changed top bench
(its bench builds the top RTL): SIGNOFF PASS, 27 passed; its FF run
passed power and drop.

Probes after this build
-----------------------

* Setup by sizing on the ECO global routes. The ECO database was written
  just before its detailed route and read in a session of its own: a new
  global route read -111.1 ps of setup and -26.9 ps of hold (flow mode);
  ``repair_timing -setup`` with no buffering, cloning or pin swap sized 18
  cells and read -29.8 ps, hold unchanged. The same repair inside the ECO
  session stops with EST-0104 (inconsistent parasitics state), so commit
  53ec11e splits the stage: eco.tcl ends after its global route, and
  eco_route.tcl sizes and routes in detail. A copy of eco_route.tcl that
  also called pin_access read -138.7 ps and -164.8 ps (a partition pin
  into req_valid[2]), so it does not. Seen to the global route only.
* Late leaves: the bypass now keeps the repeater that drove the
  registers, moved to their centre and fed from the net above the chain.
  On this build's first route the stage then read -90.4 / -60.8 ps after
  its clock and scan edits (-121.3 / -76.0 ps with the full bypass), and
  33 to 39 ps of clock slew on the eleven pins. Not routed.
* Detailed route with unchanged wires kept (partition, 40 buffers added,
  3 threads): pass 0 took as long as a full pass 0 but left far fewer
  markers (138 at 70% against 1,079 at 60%). Stopped during pass 0.
* More of M2 and M3 held back at the top's global route (0.5 and 0.35
  against 0.25): stopped before a result, to free its threads.

Not done
--------

* Neither ECO change above has been through a detailed route or sign-off.
* The 200 ps late crossbar skid leaf has no fix yet.
* No uninterrupted ``make signoff`` from a clean checkout.
