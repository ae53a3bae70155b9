layout-pass-1: port reset, 16-bit credit, scan_en in shift, virus window, one bump grid
========================================================================================

One layout pass of both levels for five changes: the stream port flops take
the reset one edge before the units, the queue credit is kept in 16 bits,
shift mode times scan_en, power and drop are averaged over the virus window
of the workload run, and the bumps stand on one 50 um grid. The machine was
new, so both levels were built from an empty build folder at 8 threads (the
partition) and 12 threads (the top). RTL of commit ab731c1, flow of commit
d6e74d0.

Tests before and after
----------------------

Both new bench cases were run on the RTL of commit 8b2242d and on the
changed RTL (Verilator, the sign-off options). On 8b2242d:

::

    ERROR cycle 319 (318.5 ns): header transferred on edge 4 of a reset, the ports are shut from edge 4
    ERROR cycle 319 (318.5 ns): slow-path request transferred on edge 4 of a reset, the ports are shut from edge 4
    ERROR cycle 496 (495.5 ns): packet 203 (...): expected msn 200 credit -73, seen ... config-done msn 200 credit -1
    ERROR cycle 503 (502.5 ns): packet 204 (...): expected msn 200 credit 0, seen ... config-done msn 200 credit 72

With the new bench, reset_mid (which now ends with reset_ports),
config_race (which now ends with credit_count) and random fail on
8b2242d. On the changed RTL all twelve runs pass (sign-off lock, design and
bench: 16 of 16 items). The sign-off command allows at most twelve runs, so
the two cases run at the end of related runs, as bist_offer does in bist.
Three deliberately broken copies of the changed RTL were each caught (the
top bound held at 32,766, no hold at -32,768, the slow path's output skid
back on the strip's reset). The queue bank's credit logic was also compared
with the rule for every credit, every amount and every kind of update (new,
credit add, queue write, other) in a scratch harness, with no mismatch; the
harness is not kept.

Credit logic and timing
-----------------------

The first version put the verdict field behind the 17-bit adder and its
hold. The top's detailed placement read -136.0 ps and the clock tree
-237.7 ps at SS, from ``u_east/barrier_payload[1]`` through a 162 ps wire to
bank 3 and the credit logic into the verdict ring (launch clock 575 ps
behind the barrier clock gate's leaf, capture about 480 ps). Two changes
followed, each judged at placement:

==================================================  ==============  ===========
Change                                              Placed (SS)     Tree (SS)
==================================================  ==============  ===========
verdict field through the full adder                -136.0 ps       -237.7 ps
field from ten low bits and a range check           -1.5 ps         -116.7 ps
bank copy of the barrier's opcode and payload       -32.0 ps        -70.6 ps
==================================================  ==============  ===========

With the copy the barrier path left the worst list. The worst paths after
the tree are a scan input at 1 GHz in the flow mode (scan_in[2] into a ring
register, -70.6 ps, TNS -150 ps) and the verdict ring's head read
(-33.4 ps).

Clock tree stage
----------------

With the payload copy the tree builder cloned eight of the verdict ring's
clock gates and left their CLK pins without a net, so their flops had no
clock and the scan order step stopped::

    Error: cts.tcl, 160 key "_78bfc4803a560000_p_odb__dbInst" not known in dictionary

A probe that skipped those flops named them (``handle[2][8]`` and others
behind ``clone_1_u_east/u_verdict_buffer/_6587_``) and showed the clones'
CLK unconnected; renaming the clones did not help. The stage now joins such
a clone to its original's clock net (commit d6e74d0). The partition's
stages ran again on that commit and gave identical files (route, ECO,
final database, DEF, netlist, LEF, Liberty and GDS by MD5).

Partition sign-off
------------------

``signoff run signoff/rdv_part.toml -j 3 --record`` and the FF run::

    SIGNOFF PASS rdv_part: 27 passed

=====================================  ======================  ======================
Item                                   before (runs 8 and 9)   this pass
=====================================  ======================  ======================
setup at SS (func, bist)               +5.2 ps                 +5.2 ps
setup at SS (shift, scan_en timed)     not timed               +4,552.9 ps
hold at FF                             +4.8 ps                 +4.8 ps
power at SS, window                    whole run               29.27 mW, virus window (3,000 ns)
power at FF, window                    whole run               30.22 mW
drop at SS, VDD and VSS                0.24% and 0.23%         0.45% and 0.42%
drop at FF, VDD and VSS                0.25% and 0.24%         0.46% and 0.44%
clock slew at TT, port skew            34.4 ps, 40.9 ps        34.4 ps, 40.9 ps
=====================================  ======================  ======================

The drop nearly doubles because the current is now that of the virus, not
the run's average. It stays under the partition's 0.6% share.

Top
---

The top was synthesized (19,475 cells, 4,904 flops, 122 clock gates at 12
slots; 18,120 cells before the pass), floorplanned and placed. The bump
sources were generated again from its floorplan (15 VDD and 15 VSS bumps,
126 source points each).

.. image:: pictures/rdv_top_pass1_cts.png

=======================  ==============  ===========
Stage (flow's timer)     setup at SS     hold at FF
=======================  ==============  ===========
global placement         -584.8 ps       -50.1 ps
placement repair         -11.9 ps        -50.1 ps
detailed placement       -32.0 ps        -50.0 ps
clock tree               -70.6 ps        +8.2 ps
=======================  ==============  ===========

The global route stage had not finished when this record was written. Its
repair_design stopped on two repeaters that it had put over a partition
and could not legalize::

    [INFO DPL-0035]  wire6125
    [INFO DPL-0035]  wire6129
    [ERROR DPL-0036] Detailed placement failed.
    repair_design: DPL-0036
    wire6125 moved off a partition by 29.646 um
    wire6129 moved off a partition by 49.626 um

Setup repair on the routes then started from -1,136.5 ps at
u_part3/req_slot[3], legalizing after each batch of moves, and ended about
1 h 30 min later at -280.0 ps (30 endpoints, worst u_part1/req_peer[1])::

    final |  45 | 692 | 69 | 0 | 45 | +0.0% | -279.955 | -6775.6 | -1692.0 | 30 | u_part1/req_peer[1]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 244 endpoints with hold violations.

Hold repair started from -195.0 ps at FF and was still running when this
record was written. A probe on the same clock-tree
database repeated the stage up to setup repair. Its worst path runs from
the dispatcher's req_slot[18] register through an INVx1 that drives
65 fF (1,092 ps of slew, 801 ps of delay) into the partition. With
-verbose, repair_design's progress report ends at 10,000 of 23,239 nets
(28 nets repaired) before the legalization error, and 122 slew and
capacitance misses are left (worst 1,203.6 ps at req_queue[4]). A second
call after the move off the partitions stopped on another repeater
(wire6167, moved 44.4 um) and left 156 (worst 1,306.8 ps at
req_psn[48]). The legalization failure therefore cuts repair_design
short, and the stage's catch of the error, which the flow added when the
failure was first seen, hides that. Not fixed in this pass.

Not run at the top in this pass: detailed route, ECO stage, final stage,
views, sign-off (SS and the FF run) and our own checks. Power and drop over
the virus window, the new bump grid, scan_en in shift and the port reset
are not measured at the top.
