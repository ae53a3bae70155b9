Partition built again from a clean checkout
===========================================

The partition's stages had been stamped again by hand three times after
flow edits that apply only at a level with partitions, so the cached build
that sign-off run 8 read was not known to be what ``make`` gives from the
committed files. A fresh clone with an empty build folder ran
``make part-abstract build/rdv_part/6_final.gds`` at 8 threads. The clone
was at commit 5dbc2ba when it started; commits d2cbdc9 and de2d67a, which
change only the ECO stage, were pulled while it routed, so its ECO, final
and view stages ran the ECO stage of de2d67a, which keeps the routed
database of a level with nothing to repair::

    ECO: setup 5.7 ps at SS, hold 4.8 ps at FF, 0 slew and 0 capacitance misses,
    0 weak clock gates, 0 slow clock leaves, 0 ungated scan outputs before repair

Synthesis to GDS took 22 minutes (detailed route 12 min 25 s). Every result
was compared with the cached build by MD5:

=========================  =========
File                       Result
=========================  =========
1_synth.v                  identical
3_3_place.odb              identical
4_cts.odb                  identical
5_2_route.odb              identical
6_final.def, 6_final.v     identical
rdv_part.lef               identical
rdv_part_{slow,typical,fast}.lib  identical
6_final.spef               differs only in its ``*DATE`` line
6_final.gds                differs (the stream's own date)
=========================  =========

Every stage's input hash matched too, except the views' stamp, which hashes
the SPEF and so its date. The partition that sign-off run 8 signed off is
therefore the one that the committed flow builds, at 8 threads.

The same clone then ran ``make signoff`` at 8 threads (at lower priority
while the cached build's own runs used the other cores). The top's stages
came out identical to the cached build's too:

=========================  =========
File                       Result
=========================  =========
1_synth.v                  identical
2_floorplan.odb            identical
3_3_place.odb              identical
4_cts.odb                  identical
5_1_route_global.odb       identical
5_2_route.odb              identical
5_3_eco.odb                identical
=========================  =========

Top synthesis took about 15 minutes, placement 5, the clock tree 12, global
route 16, detailed route about 1 h 30 min and the ECO stage's route 1 h 42
min.

``make signoff`` then stopped in ``make views``::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: rdv_part_shift.sdc, 2 ORD-2018          (one thread)
    Signal 11 received
     3# sta::ArrivalVisitor::enqueueRefPinInputDelays(...)   (eight threads)

write_sdc.tcl read the three modes' constraints one after the other in one
session, and the second read failed on the partition. It now writes one
mode a session (commit 9259156), and ``make views`` writes all six SDC files
of both levels. ``make signoff`` was started again in the clone from that
commit.
