layout-pass-5: the top's clock trunk in the channels
====================================================

The build of runs/layout-pass-4.rst (RTL of 159ebef, flow of f12147b)
missed hold at every corner, setup at SS, clock port skew, clock slew and
data slew at the top, each worse than on every earlier top build. This
pass finds the common cause in the top's clock network, mends it in the
clock-tree stage, lets the hold stage's repair run to its end, builds the
top again from its placement and signs it off.

Causes and changes
------------------

**Clock cells on wires across a partition.** No cell can stand on a
partition. After the tree, clock-net repair repeats every clock wire
longer than 50 um along its Steiner tree, which runs straight across the
partitions, and legalization then moves each repeater that lands on one
to the partition's nearest edge (``move_off_partitions``), so its wire
crosses the partition unrepeated. On the build of layout-pass-4 the
trunk's ``wire4397`` in the vertical channel drove ``wire4396`` in the
horizontal channel and the east strip's ``u_east/wire4384`` 124 um away
(62.8 fF, over 560 ps of slew at SS). The same happened inside the one
register tree that served both strips: its region spanned the die, and on
the placed database of layout-pass-4 its clock nets across the partitions
reached 141 um (``u_east/u_crossbar/net4382`` into the crossbar's gates),
130 um and 124 um, with a leaf buffer moved 58.6 um off a partition.

The tree's region spanned both strips because of three top clock gates
(``_2103_``, ``_2105_``, ``_2109_``) whose registers stand in both strips.
The tree builder clones such a gate and hangs the clone on the original's
net, so the west strip's gates pulled the register tree into the east
strip.

Changes (commit ee5fa06; doc/plan.rst, Clock trees):

* The trunk is laid in the channels: firm BUFx12f repeaters at most 35 um
  apart climb the vertical channel from the root buffer to the crossing
  (at 31.9, 60.2, 88.8 and 117.2 um), where a hub drives one chain each
  way along the horizontal channel, with a repeater at each pair of
  partition clock pins (82.4 and 215.5 um) and a tap buffer 4 um into each
  strip. Each tap starts its strip's own register tree; the east root gate
  hangs beside the east tap.
* A clock gate on a tap net whose registers stand in both strips gets a
  twin in the other strip, with the same enable and test enable, for the
  registers there: ``_2103__twin`` (15 registers), ``_2105__twin`` (48)
  and ``_2109__twin`` (47), each on ``clock_registers_east``. The tree
  builder then cloned no gate.
* The hold stage's incremental global route may end over capacity
  (``-allow_congestion``), where it stopped the repair with GRT-0232
  before; its detailed route clears the overflow.

On the placed database, after the tree and the branch balance, no top
clock net crosses a partition: the longest is 97 um, inside the east
strip, against 186 um across the south-east partition before. Register
arrivals at SS span 347.1 to 679.6 ps before balancing (330.3 to 682.8 ps
before), target 552.3 ps.

Partition
---------

The partition's RTL and flow are unchanged by this pass, apart from the
procedures that the top's clock-tree stage calls. Built again in a fresh
checkout of commit ee5fa06 at 8 threads, from synthesis: the LEF, the three
timing views and their models, the final netlist, the GDS and the final
database came out identical by MD5 to those of runs/layout-pass-4.rst (the
SPEF differs only in its date line). Its sign-off run of
runs/layout-pass-4.rst (SIGNOFF PASS, 28 items) therefore stands for it;
the FF run for power and drop was run again on this build (30.22 mW).

Top
---

Built at 12 threads on commit ee5fa06 from the placement of
runs/layout-pass-4.rst: the placement repair stage ran again, since its
inputs include the clock settings, and gave the same figures; the
floorplan and global placement were kept. Make held the partition's views
as up to date (``make -o``), whose files a fresh build gives again bit for
bit (above).

===========================================  ===========  ==========
Stage (flow's timer, flow mode)              setup at SS  hold at FF
===========================================  ===========  ==========
global placement                             -236.7 ps    -56.3 ps
placement repair                             +2.8 ps
detailed placement                           +2.5 ps
clock tree                                   -10.9 ps     +7.1 ps
global route, after repair                   -23.9 ps     +5.8 ps
ECO, extracted first route                   -47.8 ps     +1.0 ps
ECO, after the second hold repair            -25.0 ps     +15.0 ps
ECO, its global routes                       -43.2 ps     +3.3 ps
route session, its global routes             -44.9 ps     +3.1 ps
route session, after sizing                  -11.5 ps     +3.1 ps
hold stage, extracted final route            -35.4 ps     +4.9 ps
===========================================  ===========  ==========

Before repair in the clock-tree stage the worst setup path ended at
``_2105__twin`` ENA (-651.6 ps), whose enable comes from the west strip's
logic; repair took the stage to -2.0 ps on 464 endpoints (-10.9 ps in the
stage's report after legalization). The first route (one pass) ended with
16,202 markers. The ECO stage made 684 new, resized or moved cells and in
two rounds on its global routes sized up or added 45 and 21 drivers and
repeaters; its route session sized 43 cells and routed every net again in
2 h 6 min at 12 threads, to 0 violations.

The hold stage read hold +26.9 ps at SS, +18.3 ps at TT and +4.9 ps at FF
on the extracted route session, every corner over its 3 ps trigger, and
kept the routed database; its repair did not run on this build. The flow
mode's setup figure (-35.4 ps) includes the paths from the last chain
registers through the scan-out gates, which no sign-off mode has.

.. image:: pictures/rdv_top_pass5_final.png

Top sign-off
------------

``signoff run signoff/rdv_top.toml -j 10 --record`` on commit ee5fa06,
beside the FF run (``-D power_corner=FF --only power,ir``)::

    SIGNOFF FAIL rdv_top (not signed off): 26 passed; failed: slack; open: clocks, electrical

==========================  ===================================================================  ===========================================
Item                        this pass                                                            runs/layout-pass-4.rst
==========================  ===================================================================  ===========================================
setup at SS                 -35.4 ps func and bist (77 endpoints, -744.8 ps in all)              -149.7 ps (81 endpoints, -2,528 ps)
setup at SS, shift          met                                                                  met
hold                        met at SS, TT and FF in every mode, +4.9 ps (FF)                     -42.8 SS, -64.4 TT, -88.7 ps FF
clock slew at TT            79.7 ps, 22 of 4,904 pins (u_east/u_verdict_buffer/queue[6][2])      74.5 ps, 20 pins
port skew                   155.3 ps SS, 120.0 ps TT, 100.0 ps FF (1 of 441 port registers)      242.6 ps SS (425 of 439)
data slew                   9 pins at SS, 6 at TT, 5 at FF; wire4208/A 466.5 ps                  18, 8 and 11 pins; 573.9 ps
power, virus window         146.3 mW SS, 151.4 mW FF                                             146.8 and 152.2 mW
drop, VDD and VSS           1.61% and 1.45% SS, 1.11% and 0.98% FF                               the same
routing, LVS, DRC           pass                                                                 pass
==========================  ===================================================================  ===========================================

The worst setup path runs from bank 2's ``update_barrier`` into the
verdict ring's ``result[5][6]``. Hold no longer misses anywhere, and
signoff failed the slack item on the pending hold row, which had nothing
left under it (``fail pending/hold/*``), so the row was removed. A run of
slack, clocks, electrical and record alone with the new signoff/pending
(``--only``, its own ``--out``) read::

    SIGNOFF PARTIAL rdv_top (not signed off): 1 passed; open: slack, clocks, electrical

Port skew misses on one register: ``u_east/u_verdict_buffer/queue[0][0]``
clocks at 692.9 ps against a mean of 537.6 ps at SS, on ``net4426``, which
``wire4430`` (BUFx3) drives to it and ``queue[0][1]`` 21.6 um apart. The
clock slew misses are in the same ring, on chains of clock-net repair's
repeaters along the east strip's west edge: ``wire4421`` (BUFx6f) drives
``net4417`` over 75 um to seven of ``queue[6]``'s registers and the next
repeater. The ECO stage took 13 such repeaters off late leaves of the
ring and kept one buffer beside their registers; its own slew reading
after that was 36.6 to 45.1 ps at SS on the ring's clock pins. Clock slew
at TT is worse than on every earlier build. Neither was mended in this
pass.

The record (runs/signoff.csv) was written from this run: setup -35.4 ps,
hold +4.9 ps, 362,810 um of wire, 3,779.3 um2 of cell area, 146.3 mW.

Own checks
----------

``make checks`` on both levels' final netlists and sign-off parasitics of
this build:

=====================  ======  ===========================================================
Check                  result  figures
=====================  ======  ===========================================================
scan flush             PASS    14 chains; 4,902 top and 1,045 partition scan flops
four-state reset       PASS    no control output unknown after reset
flat timing            FAIL    setup -35.4 ps at SS, func and bist (-745.2 ps); hold +4.8 ps FF
clock report           PASS    top flops 515.9 to 709.7 ps at SS; partition pins 224.0 to 224.5
VT share               PASS    SLVT 0% at both levels
idle power             PASS    11.6% of virus power at SS, 8.0% at FF
drop at 1.25x virus    PASS    2.57% VDD, 2.34% VSS at SS; 1.96% and 1.77% at FF
throughput             ran     random spread 0.996 (12), 1.000 (16), 1.000 (24)
=====================  ======  ===========================================================

Flat timing shows the same worst setup as the top's sign-off (-35.4 ps),
the worst output crossing at -25.0 ps (``place3411/A``), and hold met at
every crossing.

Not done in this pass
---------------------

* Setup at SS (-35.4 ps), port skew (155.3 ps on one register), clock
  slew at TT (79.7 ps on 22 pins) and data slew (9 pins) stay open at the
  top; setup, port skew and clock slew are worse than on
  runs/layout-pass-2.rst, and clock slew is worse than on every earlier
  build. Flat setup (-35.4 ps) is worse than the -31.5 ps of
  runs/top-route-12.rst.
* The hold stage's repair did not run (hold met its trigger), so its
  incremental global route with ``-allow_congestion``, its detailed route
  among the kept wires at the top and its DRT-1231 retry are not yet seen
  to work at the top.
* The top was built from the placement of runs/layout-pass-4.rst with the
  partition's views held, not by an uninterrupted ``make signoff`` from a
  clean checkout.
