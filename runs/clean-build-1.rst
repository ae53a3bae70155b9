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

``make signoff`` from commit 9259156
------------------------------------

The second start reran the partition's ECO, final and view stages (the ECO
script had changed since its stamps; the stage again kept the routed
database), streamed both GDS files, wrote the views and ran the sign-off
command on both levels:

=====================  ==========================================================
Run                    Verdict
=====================  ==========================================================
rdv_part               SIGNOFF PASS (lock not applicable: no lock folder beside
                       this clone)
rdv_part, FF           power and drop pass
rdv_top                SIGNOFF FAIL: slack (hold -2.4 ps at FF) and record (wire
                       length 292,678 um against 271,374 recorded); open:
                       clocks, electrical
=====================  ==========================================================

Both top failures come from the commit's own files, not from the build: at
9259156 signoff/pending had no hold row and runs/signoff.csv held the
earlier top's wire length. Commit f68b2ab adds both from the cached build's
run, whose database is the same file, and with them the cached run reads
SIGNOFF OPEN. The figures of this run equal the cached run's (setup
-53.9 ps, hold -2.4 ps, 63 slew pins, port skew 75.8 ps, clock slew
62.9 ps).

The top's FF run and ``make checks`` of this ``make signoff`` were still
running when the session's time ran out and were stopped; the checks'
figures in the README come from the cached build, on the same databases.

