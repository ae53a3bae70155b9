Partition ECO on the routed database
====================================

Sign-off run 5 of the partition (runs/partition-route-1.rst) failed only on
hold at FF, by 0.9 ps, on the first scan input::

    fail hold/*/FF: -0.000897 ns at u_ingress.entry[0][18]$_DFF_P_/SI (from scan_in[0])

The flow's hold repair runs on global routes with an 8 ps margin. After
detailed routing our own extraction read this path at +0.0 ps and sign-off's
at -0.9 ps, so the margin was used up by the difference between estimated
and extracted wires on a short path of four buffers.

Fix
---

A new stage, 5_3_eco (flow/common/eco.tcl), runs between detailed route and
fill at both levels:

- extract the routed wires with the kit's rules and read them at SS and FF;
- repair setup at SS and hold at FF with the flow's hold margin (8 ps);
- lock every cell that repair left alone and legalize the new and resized
  ones;
- route again from the updated guides.

The first try destroyed only the wires of the 58 nets on new cells. The
detailed router, started in a new session, still routed every net of the
block and met the old wires as obstacles::

    Completing 30% with 101500 violations.

The stage now removes every signal wire before routing. The router then
converged as in the first detailed route (2,545 violations after the first
pass, none after the ninth), in 17.5 minutes at 6 threads against 10.8 at
8 threads for the first route. When repair changes nothing, the stage
writes the database unchanged and skips the route.

Result
------

=================================  ==============  ==============
Figure                             Sign-off run 5  After the ECO
=================================  ==============  ==============
Hold at FF (sign-off)              -0.9 ps         +5.1 ps
Setup at SS (sign-off)             +9.9 ps         +9.1 ps
Hold at FF (flow's extraction)     +0.0 ps         +5.1 ps
Hold buffers added                                 30
Cell area                          1,133.1 um2     1,135.3 um2
Checks failed                      slack           slack (pending row only)
=================================  ==============  ==============

The only failure left in the sign-off run after the ECO was the pending row
for this hold miss, which sign-off reports once nothing fails under it::

    fail pending/hold/*/FF: nothing fails under the pending row rdv_part:slack:hold/*/FF: remove the row

The row was removed. This run used 6 threads for the ECO's route, while the
flow pins 8, so a clean build may route the partition slightly differently;
that build has not been run.
