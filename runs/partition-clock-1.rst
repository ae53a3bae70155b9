Partition clock tree for idle power
===================================

The idle power check of the last full pass read 18.5% of virus power at SS
against 15%. A per-instance power report of the idle window on the final
netlists showed where the idle power goes in each partition::

    u_part0 clock buffers   319 cells  0.307 mW of 0.377 mW
    delaybuf_19 ... delaybuf_58  40 x BUFx12f_ASAP7_75t_L, about 0.0057 mW each

The tree builder balances the partition's free branch (input registers and
wake logic, which run in idle) against the gated tree by chains of its root
buffer, BUFx12f. Forty of its 59 delay stages sit ahead of the root gate and
toggle in idle, which is 0.23 mW of each partition's 0.38 mW.

Fix
---

After the tree, each delay chain keeps its last stage, which drives the real
load, and its other stages become BUFx2_ASAP7_75t_R. Stages are then taken
out at the head until the chain is no slower than before, to within one
stage (flow/common/clock.tcl, slim_delay_chains)::

    Delay chain to delaybuf_58_clk: 10 stages, 326.8 ps, was 322.6 ps
    Delay chain to delaybuf_41_clk: 7 stages, 183.4 ps, was 189.2 ps
    Delay chain to delaybuf_29_clk: 7 stages, 204.1 ps, was 195.5 ps
    Delay chain to delaybuf_18_clk: 5 stages, 146.2 ps, was 129.5 ps
    Delay chains: 21 stages removed

A placement estimate of the same tree put the delay stages' power at the
full clock rate at 0.378 mW with BUFx12f and 0.112 mW with BUFx2 RVT.

Two faults found on the way
---------------------------

The first sign-off run of the new partition failed routing, DRC and LVS::

    fail rules/Corner_Spacing/M3: 478 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 4919 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 37.056 56.205 um

The ECO stage had nothing to repair (setup +2.2 ps, hold +5.1 ps on its own
extraction) and wrote its database after extraction, which drops the
router's patches. The stage now copies the routed database in that case, and
dates the copy, since make otherwise took the stage as out of date on every
call.

The same run failed the clock slew limit at TT::

    fail slew/func/TT: 95.413 ps (at most 60), u_lookup.s3_bitmap[27]$_DFF_P_/CLK; 49 of 1045 pins over

That leaf net of the gated tree spans 29 by 16 um, and the router took all of
it on M2 and M3 (78 um), against 26 um there and 32 um on M5 and M6 in the
previous route (report_wire_length on both databases). Its far flop saw
25.4 ps of wire delay and 85 ps of slew at TT. A cluster limit of 25 um in
place of 40 um left the tree unchanged, because these leaves belong to the
builder's H-tree. The tree stage now repeats clock wires longer than 30 um
at the partition (22 repeaters on 18 nets), and the worst clock slew at TT
on the flow's own extraction fell to 34.4 ps.

Result
------

=================================  ==============  ===============
Figure                             Sign-off run 6  Sign-off run 8
=================================  ==============  ===============
Setup at SS                        +9.1 ps         +5.2 ps
Hold at FF                         +5.1 ps         +4.8 ps
Clock slew at TT                   46.2 ps         34.4 ps
Port skew at SS                    36 ps           40.9 ps
Static drop, VDD at SS             0.42%           0.24%
Hold buffers after the tree        1,270           1,026
Placed cells                       8,594           8,343
Cell area                          1,135.3 um2     1,109.6 um2
Checks failed                      none            record (area)
=================================  ==============  ===============

Run 7 is the failing run above. Run 8 failed only the record check, since
the cell area moved by more than 2% from the recorded figure, and was then
repeated with ``--record``. The ECO stage was skipped in run 8 (setup
+5.7 ps, hold +4.8 ps on the flow's extraction). The idle power check reads both levels. Run on this partition's final
netlist with the top's final netlist of runs/top-route-2.rst, which
instantiates the same partition ports, it passed::

    slow   u_part0        8343     0.210     1.515   13.8%
    slow   total         54530     1.977    13.642   14.5%  PASS
    fast   total         54530     2.287    21.278   10.7%  PASS

Each partition's idle power at SS fell from 0.377 mW to 0.210 mW. The top
of runs/top-route-3.rst adds 36 small delay stages on free branches, about
0.07 mW in idle by the same per-stage figure, so the check must be run again
on that top.
