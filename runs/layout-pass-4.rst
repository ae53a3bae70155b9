layout-pass-4: a clean build's hold and routing misses
======================================================

A build of commit 089de04 from an empty build folder, through
``make signoff``, failed the top's sign-off on items that signoff/pending
did not list:

* hold at SS, -9.6 ps in func and -9.9 ps in shift, ``scan_in[3]`` into
  ``u_east/u_verdict_buffer/u_skid.skid_data[48]`` SI, and -1.4 ps at FF,
  ``u_east/u_crossbar/head_entry[25]`` into
  ``u_east/g_bank[3].u_bank/read_entry[1]``, with three more slack items;
* a Short on M4 at (22.151, 232.956) um between ``slowpath_data[110]``
  and the routing obstructions over the north-west partition;
* the record: setup -40.0 ps against -18.1 ps recorded, and 372,130 um of
  wire against 315,026 um.

This pass mends the causes, builds both levels again from an empty build
folder, signs the top off and records it. The build of runs/layout-pass-3.rst
(its third run, the ECO stage restarted on commit 7e56327) did not survive
on this machine, and its results were never read.

Causes and changes
------------------

**Slow-path pins beside the closed margin.** The die margin over the north
partitions is closed to routing on M2 to M6 (runs/layout-pass-3.rst). The
slow-path pins could stand anywhere on the north edge from the core's west
edge to the north-west partition's west edge (2.16 to 22.14 um), where the
obstruction starts; the Short lay at x = 22.151 um, 11 nm past that edge,
in the 2.16 um of margin between the core and the die's north edge. The
pins now end 2 um short of the obstruction (3.16 to 20.14 um;
``slowpath_data[110]`` at 20.11 um on this build; commit 375f819).

**Hold after the ECO route session.** The ECO stage repairs hold on the
extracted first route, before its route session; that session sizes
cells for setup on its global routes and routes every net again, and
nothing repairs hold after it. The stage also reads SS and FF only. A
hold stage now follows on the routed database (commits 375f819 and
05285d0; doc/plan.rst, Routing and ECO): in each round it extracts the
routed wires in a session of its own, reads them at SS, TT and FF, and
where a corner reads under 3 ps it repairs hold to 6 ps with 5 ps of
setup margin, puts a delay buffer at each endpoint that repair leaves
under 6 ps, and routes only the nets on the new cells, among the wires
left in place. At most two rounds repair; the next extraction measures
each.

Probes on a copy of the partition's routed database, with the trigger
raised so that repair has work (the partition itself reads 4.8 ps at FF
and needs none):

==========================  =================================  ===========================================
Probe                       result                             what followed
==========================  =================================  ===========================================
one session, target 25 ps   1,203 cells; route stopped on      the detailed route in a session of its own,
                            DRT-1231 (u_ingress.entry[3][43]   run again with the reported pins' nets
                            SE, a pin repair had not touched)  removed as well
trigger 15 ps, target 12    176 buffers; FF 4.8 ps before,     delay buffers at the endpoints that repair
                            3.6 ps after the route (one scan   leaves under the target, and rounds
                            input read -1.6 ps after repair)
trigger 10 ps, target 12    177 cells; 0 route violations;     second round's extraction kept it
                            FF 4.8 to 10.8 ps, SS 12.4 to
                            14.2 ps, setup 5.5 to 6.7 ps
==========================  =================================  ===========================================

The retry on DRT-1231 was not reached in the last probe; the pin lookup
that it uses was run once, on the pin of the first probe.

**The clock mux moved off the clk pin.** On this build, repair on the
global routes swapped ``u_clock_mux.u_mux`` from AO22x2 R to L. A resized
firm cell is legalized with the new ones, and legalization outside the
channels moved it from the clk pin (149.9 um) to the east strip
(277.4 um); the clk port's wire then read 24.9 fF and 200 ps of slew at
SS. The global-route stage now marks the clock source cells do-not-touch,
and the flag stays in the database (commit d5b0fa8). That build was
stopped at its first route, and the top was built again from the global
route.

**Thread counts.** The placer and the routers repeat their result only at
the same thread count. The partition and synthesis keep 8 threads; the
top's OpenROAD stages are pinned at 12 (commit 375f819), and its ECO route
session, which had stayed at 8 whatever the level's count, takes the
level's.

Partition
---------

Built from an empty build folder on commit 375f819 at 8 threads, and again
from its global route after commit d5b0fa8: the LEF, the three timing views
and their models, the final netlist and the GDS came out identical by MD5.
Sign-off (``signoff run signoff/rdv_part.toml``) on commit 05285d0::

    SIGNOFF PASS rdv_part: 28 passed

Top
---

Synthesized on commit 375f819 (19,498 cells, 4,904 flops, 122 clock gates)
and built at 12 threads; the global route and every stage after it on
commit d5b0fa8, the hold stage on commit f12147b.

===========================================  ===========  ==========
Stage (flow's timer, flow mode)              setup at SS  hold at FF
===========================================  ===========  ==========
global placement                             -236.7 ps    -56.3 ps
placement repair                             +2.8 ps
detailed placement                           +2.5 ps
clock tree                                   -101.6 ps    +6.8 ps
global route, after repair                   -121.4 ps    +7.9 ps
ECO, extracted first route                   -90.8 ps     -21.3 ps
ECO, after the second hold repair            -59.6 ps     +15.0 ps
ECO, its global routes                       -84.9 ps     -53.4 ps
route session, its global routes             -169.2 ps    -112.5 ps
route session, after sizing                  -161.4 ps    -112.5 ps
hold stage, extracted final route            -149.7 ps    -88.7 ps
===========================================  ===========  ==========

**Clock tree.** The worst path after the tree runs from the crossbar's
``head_entry`` registers into bank 2's clock gate enable (``_2695_/ENA``)
and bank 0's SRAM address. The registers' gate ``u_east/u_crossbar/_1471_``
hangs on leaf ``clkbuf_leaf_8_clock_registers``, which the clock-tree
stage's legalization moved 58.6 um off a partition (DPL-0036, then the
retry), and its clock comes through ``max_length4386`` with 135 ps of slew
at ``wire4483/A`` on the global routes: the registers launch about 290 ps
after the bank gate's clock at SS. The ECO stage's late-gate step did not
take this gate (it moved one, the verdict ring's ``_6404_``).

**ECO stage.** The first route (one pass) ended with 15,450 markers. The
ECO stage added its scan-out gates, split 22 slow clock leaves, delayed 38
early ones and bypassed the repeaters of 15 late ones, repaired on the
extraction (1,468 new, resized or moved cells), and in two rounds on its
global routes sized up or added 80 and 21 drivers and repeaters (68 route
repeaters). Its route session sized 254 cells for setup and routed every
net again in 1 h 48 min at 12 threads, to 0 violations.

**Hold after the route session.** On the extracted route session the hold
stage read setup -149.7 ps at SS (the flow mode's scan-out paths lead) and
hold -52.5 ps at SS, -67.2 ps at TT and -88.7 ps at FF::

    u_east/u_verdict_buffer/queue[0][1]$_DFF_P_/D   -88.68 (FF)
    u_part1/bist_mode (rdv_part)                   -87.67 (FF)
    u_part1/scan_in[0] (rdv_part)                  -52.50 (SS)

Repair found 587 endpoints under its 6 ps target and, after about 15
minutes, stopped with GRT-0232 (routing congestion too high) in the
incremental global route around it, so make stopped before the final
stage. The stage now keeps its input when repair stops (commit f12147b),
and the top was finished and signed off on the route session's database
without a hold repair.

.. image:: pictures/rdv_top_pass4_final.png

Top sign-off
------------

``signoff run signoff/rdv_top.toml -j 10 --record`` on commit f12147b,
beside the FF run (``-D power_corner=FF --only power,ir``)::

    SIGNOFF FAIL rdv_top (not signed off): 26 passed; failed: slack; open: clocks, electrical

==========================  =================================================================
Item                        this pass
==========================  =================================================================
setup at SS                 -149.7 ps func and bist (81 endpoints, -2,528 ps in all; slot_free into clone_1__2105_ ENA)
setup at SS, shift          met
hold                        -42.8 ps SS (24 endpoints), -64.4 ps TT (168), -88.7 ps FF (467), every mode
clock slew at TT            74.5 ps, 20 of 4,904 pins (u_east/u_verdict_buffer/queue[1][2])
port skew                   242.6 ps SS, 199.3 ps TT, 174.7 ps FF (425 of 439 port registers at SS)
data slew                   18 pins at SS, 8 at TT, 11 at FF; wire4396/A 573.9 ps, u_east/wire4384/A 564.6 ps
power, virus window         146.8 mW SS, 152.2 mW FF
drop, VDD and VSS           1.61% and 1.45% SS, 1.11% and 0.98% FF
routing, LVS                pass (the Short is gone)
DRC                         pass
==========================  =================================================================

The east strip's clock sets most of these. The clock trunk's repeater
``wire4397`` (BUFx6f, in the vertical channel at 153.5, 50.2 um) drives
``wire4396`` at (215.5, 112.9) um and the east strip's trunk repeater
``u_east/wire4384`` at (277.4, 61.0) um, 124 um away beside the south-east
partition, with 62.8 fF; both loads read over 560 ps of slew at SS, and
the east strip's registers clock up to 852.1 ps at SS against the port
registers' mean of 609.5 ps. Hold then misses where the west strip or the
partitions launch into the east strip at FF (``slot_write_queue[1]`` into
the verdict ring's ``queue[0][1]``), and at SS on the partitions' scan
inputs. This was not mended in this pass.

The record (runs/signoff.csv) was written from this run: setup -149.7 ps,
hold -88.7 ps, 367,350 um of wire, 3,972.8 um2 of cell area, 146.8 mW.

Own checks (``make checks``) were not run on this build; signoff/pending
and the README keep layout-pass-2's own-check figures and say so.

Not done in this pass
---------------------

* The east strip's late clock (the trunk wire above) was found and not
  mended, and with it setup, hold, port skew, clock slew and data slew
  stay open.
* The hold stage's repair stopped with GRT-0232 at the top; how to run
  its repair and route there is open. Its incremental detailed route was
  run only on copies of the partition, and its DRT-1231 retry was not
  reached.
* No ``make signoff`` ran here without a break (see the README's Open
  list).
