Top: partition views with derated, slew-dependent input checks
==============================================================

Flat timing of runs/top-route-7.rst read the top's sign-off optimistic at
the partitions' inputs. This round finds the cause in the partition's
timing views, fixes the views, and takes the top from its floorplan to
global route on them. It ran on a new machine with an empty build
folder, so both levels were built again from the committed files.

Cause
-----

Probes on the routed partition (slow corner, its final SPEF) compared
write_timing_model's checks with the timing of the same pin:

* write_timing_model leaves every derate out. Its checks came out the
  same with the partition's 5% derates set and with all derates at 1,
  while the worst setup path from req_peer[15] moved from +26.9 ps to
  +85.6 ps.
* Each check is one value at 0 ps of input slew. With 200 ps at the pin,
  the setup check of req_peer[15] rose from 122.9 ps to 168.3 ps (rise)
  and its hold check fell from 273.4 ps to 228.0 ps.

The top reads the partitions through these views, so its repair and its
sign-off timed every partition input about 40 ps too early at SS, and
more where the top's wire delivers a slow edge (379 ps at req_peer[15] of
u_part1 in top-route-7). Nothing limited the slew at a partition pin,
since the views gave the pins no max_transition.

Fix
---

* ``flow/common/characterize.tcl`` reads the routed partition with one
  corner, its SPEF and ``rdv_part_characterize.sdc`` (the clock, the
  partition's derates, every other port at zero delay, no uncertainty),
  and takes each input's setup check as the period less its setup slack,
  and its hold check as its negated hold slack, for each data edge, at
  0 ps and at 250 ps of input slew. With every derate at 1 and 0 ps of
  slew it gives exactly write_timing_model's values (bist_mode
  -117.822/-130.143 ps setup, 292.881/312.461 ps hold; hit_ready
  140.644/126.236 and 285.428/266.447 ps).
* ``flow/common/view_checks.py`` replaces the 316 scalar checks of each
  view by tables over constrained_pin_transition (0 and 250 ps) and gives
  every such input a max_transition of 250 ps. It stops on a check that
  was not measured, a measurement without a check, or an unparsed line
  (seen to stop on a table with one row taken out). Each merged view is
  then read by sta, and a warning fails the stage: the first merge named
  the axis constraint_pin_transition, which OpenSTA does not know, and
  the read stopped it.

At SS the derates add about 40 ps of setup and 20 ps of hold to an
input's check; a 250 ps edge adds another 45 to 55 ps of setup::

    req_peer[15], SS      setup rise  setup fall  hold rise  hold fall
    model, 0 ps             122.9       144.1      273.4      275.5
    derated, 0 ps           161.0       183.3      301.5      304.2
    derated, 250 ps         215.5       239.4      252.2      253.4

The tree stage's repair sized up 13 firm channel repeaters on these
views, and two then overlapped an end cap (DPL-0033). Such cells are now
legalized with the rest and made firm again. The partition's tree stage
resizes none, and its 4_cts.odb and 6_final.odb came out identical to
those before the change.

Partition
---------

Built from a clean build folder in 22 minutes at 8 threads, then signed
off on this machine: SIGNOFF PASS, setup +5.24 ps, hold +4.79 ps,
23.448 mW, the figures of its sign-off runs 8 and 9.

Top at global route
-------------------

Floorplan, placement, tree and global route ran on the new views in the
Makefile's order (8 and 10 threads; the tree and global-route stages of
the first try were started by hand in the same way while the partition
was checked again). Figures are the flow's own timer, setup at SS and
hold at FF, with the flow mode's constraints::

    stage               setup WNS  setup TNS  hold WNS   cells   overflow
    top-route-5, GR        -6.5       -9        +8.0     21,355     0
    placement (ideal)      +4.2        0       -56.7     19,593
    clock tree            -13.6      -41.2      +8.0     21,695
    global route, repair  -12.6      -17.1     -18.5     22,592     0

The worst setup path at global route is u_part2's scan_out[1] into the
top's scan_out[9], which only the ECO stage's scan-out gates take out of
the functional modes. With the func mode's sign-off constraints on the
same global routes, every other endpoint meets setup (worst +0.04 ps at
u_east/u_verdict_buffer/result[9][13], then the crossbar's clock-gate
enables at +0.3 ps). Hold repair left two scan hops (req_psn[51] and
req_psn[62] at their SI pins, -18.5 and -15.2 ps, RSZ-0064), for the ECO
stage's hold repair.

The partitions' input pins now have a slew limit that repair sees. On the
global routes the worst is 244.0 ps (u_part2/hit_ready), and none is over
250 ps, against 44 partition input loads over 320 ps in flat timing of
top-route-7. Ten pins elsewhere read over 320 ps on the global routes
(worst 587.1 ps at u_east/u_verdict_buffer/place3368/A), which is the
ECO stage's step on global routes to mend.

Flat timing on the global routes was tried with the stage's netlist and
estimated SPEF, and our flat-timing script refused to time it: the
netlist that write_verilog gave holds the tap cells, and 32 nets of the
port buffers and channel repeaters have no parasitics in the estimated
SPEF. The top's timing against the new views is therefore not yet
compared with flat timing.

The first detailed route of this build was started after global route
(10 threads).

Not done
--------

* The top was not routed in detail on these views, so neither its ECO
  stage nor its sign-off has run on them. The README's top figures are
  still those of runs/top-route-7.rst, on the old views.
* The block's own hand-off views (rdv_top_*.lib) are still
  write_timing_model's alone, without derates and at 0 ps of slew.
* Clock slew at the partitions' clk pins is still taken as 0 ps in the
  views.
