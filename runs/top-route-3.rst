Top: balanced clock branches, repair kept off the clock gates
=============================================================

The top's sign-off run after its ECO stage (runs/top-route-2.rst) failed on
port skew (162 ps at SS against 50), clock slew (67 ps at TT on three
pins), data slew (142 pins over 320 ps at SS) and setup (-55.1 ps on
clock-gate enables). This round rebuilt the top from its floorplan with the
views of partition sign-off run 8 (runs/partition-clock-1.rst).

Clock branches
--------------

The tree builder works from the register net and the clock gates' nets, and
balances each of those nets on its own. On the last placement the top's
registers spread from 353 to 600 ps at SS after the tree (placement
estimates), and the registers on port paths sat early, at 433 ps against a
mean of 502 ps. The east strip sits behind two gates (its root gate and the
register-level gates) and the west strip's free registers behind none.

After the tree, every clock buffer whose registers all arrive earlier than
the 90th percentile of register arrival now gets a chain of BUFx2 RVT
cells at its input, sized to bring the earliest of them to that target
(flow/common/clock.tcl, balance_branches). Clock gates pass the delay down
to their branch, and nothing is added above a partition's clock pin::

    Branch balance: 4631 registers, 346.7 to 596.7 ps, target 548.4 ps
    Branch balance: 66 chains, 100 stages

Of the 100 stages, 64 stand behind a clock gate and 36 on free branches.

======================================  ===============  ===============
Register arrival at SS, after the tree  Before           After
======================================  ===============  ===============
all registers, 10th to 90th percentile  433 to 553 ps    538 to 570 ps
all registers, mean                     502 ps           555 ps
registers on port paths                 406 to 560 ps    548 to 567 ps
registers on port paths, mean           435 ps           551 ps
======================================  ===============  ===============

Other changes
-------------

* Setup repair cloned the east root gate and a register-level gate after
  the tree, and the clone's enable ended at -100 ps. set_dont_touch on the
  gates did not stop it; setup repair at the top now runs with
  -skip_gate_cloning.
* A hold margin of 15 ps in place of 8 ps gave 1,364 hold buffers after
  the tree against 236. The flow SDC now gives only the paths into a
  partition 20 ps of hold uncertainty, since flat hold there read 11 ps
  below the top's view, and the margin stays at 8 ps (912 hold buffers).
* Repeating the top's clock wires at 30 um, as in the partition, took 191
  repeaters and put 140 ps more insertion delay on the registers, so the
  top stays at 50 um.
* The ECO stage repairs slew and capacitance on the extracted wires too,
  moves new repeaters off the partitions before legalizing, and sizes up a
  clock gate whose output slew at SS is over 70 ps (one ICGx1 driving six
  flops, 86.9 ps on global routes).

Clock tree and global route
---------------------------

=================================  ==============  ==============
Figure                             Second route    This round
                                   (top-route-2)
=================================  ==============  ==============
clock tree, setup after repair     -1.4 ps         -20.6 ps
clock tree, hold buffers           232             912
global route, setup repaired       +0.4 ps         -43.8 ps
global route, overflow             0               0
cells after global route           20,981          21,363
=================================  ==============  ==============

After global route only one endpoint missed setup by more than 1 ps, the
north-east chain's scan output in functional mode::

    u_east/barrier_payload[11]$_DFF_P_ to scan_out[2]    -43.81 ps

The chain now ends on an east-strip register (the chains are put in order
of clock arrival after the tree), about 200 um from its pin at the foot of
the vertical channel, and its last wire before the output buffer carries
74 ps of wire delay at SS. Detailed routing went ahead, since the ECO stage
repairs that path on extracted wires.

Detailed route and the ECO stage's first figures
------------------------------------------------

The detailed router took 1 h 28 min at 8 threads (292,439 um of wire, no
violations after the last pass). The ECO stage's extraction then read::

    ECO: setup -57.6 ps at SS, hold -12.0 ps at FF, 134 slew and 0 capacitance misses, 0 weak clock gates before repair

* Setup: the scan output path above (-57.6 ps), then the verdict buffer's
  slot_free into the header store's clock-gate enables (-33.3 to
  -23.2 ps). The slow path's gate enable behind slowpath_ready, the worst
  path of the last sign-off run, is no longer among the failing paths.
* Hold: -12.0 ps from east_rst_n into the east strip's barrier register,
  and up to -9.2 ps from the crossbar's skid registers into the banks.
* The one weak clock gate of global route (86.9 ps) reads under 70 ps on
  extracted wires, so no gate was sized.

On the same extraction the registers arrive from 471 to 623 ps at SS
(10th to 90th percentile 534 to 574 ps, mean 553 ps), and the registers on
port paths from 544 to 573 ps (mean 550 ps), so they lie within 20 ps of
the mean against 50 ps. Seven register clock pins in the east banks read
over 60 ps of slew at TT, the worst 61.4 ps (u_east/g_bank[0].u_bank).

The ECO stage's repair then inserted 39 buffers and resized 41 cells for
slew, mended hold with 108 buffers (+8.1 ps), and left setup at -41.0 ps on
scan_out[2] alone::

    [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer4445/Y
    [WARNING RSZ-0062] Unable to repair all setup violations.

Twelve of the new repeaters were moved off the partitions before
legalization, one by 48.5 um, so some slew misses may return.

Not done in this round
----------------------

The ECO stage's second detailed route (about 1 h 30 min), the final stage,
the top's sign-off runs, flat timing and the other own checks on the
rebuilt top were not run; the figures above come from the flow's own
extraction only. Next steps:

* End each top chain on a register near its scan output pin, so that the
  functional path into scan_out does not cross the die.
* Keep repair's repeaters over the partitions on their route, in the
  channels, instead of moving them to the nearest free row.
* Size the east banks' leaf clock buffers or split their nets (61.4 ps).
