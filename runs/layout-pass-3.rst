layout-pass-3: the bist_mode path, long nets round the partitions, and the verdict ring's clock
===============================================================================================

The top of runs/layout-pass-2.rst missed four figures that it had met or
come closer to before that pass (runs/top-route-12.rst): setup at SS,
clock slew at TT, data slew at SS and flat setup at SS. This pass mends
the causes that its reports show, lays the top out again on the result and
signs it off. The partition's RTL is unchanged.

Causes and changes
------------------

**bist_mode into the ingress skid buffer.** The pass before closed the
skid buffer with ``in_close = bist_mode || !open``, and ``in_close`` sat in
the load enable of all three state flags, so ``bist_mode`` reached
``main_valid`` and ``skid_valid`` through the enable. The flags' next state
equals their held state whenever ``in_close`` is the only reason to load,
so ``in_close`` now leaves that enable and ``ready_q`` loads every cycle
(commit 159ebef). rdv_top_ingress with rdv_skid alone, synthesized by
Yosys with the flow's abc_speed script on the ASAP7 RVT SS cells and timed
by OpenSTA with an ideal clock and ``bist_mode`` at 0:

=========================  ============================  ============
RTL                        worst arrival from bist_mode  endpoints
=========================  ============================  ============
63ea10a (before the pass)  104.2 ps, skid_valid          3 flags
c27b135 (layout-pass-2)    131.7 ps, main_valid          3 flags
159ebef                    26.7 ps, ready_q              ready_q only
=========================  ============================  ============

The bench passes (lock, design, bench: 16 items; mutants 30 of 30 and 19
of 20 with the same survivor, coverage 100% and 100%).

**bist_mode's wire.** In layout-pass-2 ``bist_mode`` entered at the foot of
the vertical channel and ran about 250 um round the south-west partition
to the west strip, its only loads (control and ingress)::

    1   35.4   13.6   30.8 1287.1 v wire2526/Y (BUFx10_ASAP7_75t_L)
    3   11.3   27.3  181.5 1468.7 v place4216/Y (BUFx12f_ASAP7_75t_L)

(flat timing, func, SS; 357 ps of slew at place4216/A). The BIST pins now
stand at the foot of the west strip.

**Long nets in the die margin.** The worst data slews of layout-pass-2
(req_way[6] SI 909.3 ps, wire4540/A 549.1 ps) were nets whose global
routes ran through the margin between the die edge and the south
partitions, where there are no rows::

    G M2 19950 3420 143640 3990      (req_way[6] SI: 124 um of M2 at y = 3.4 um)

The margin under and over the partitions is now closed to routing on M2
to M6 (routing obstructions from the floorplan).

**No spot for a repeater.** The ECO stage's slew step looked for a
repeater's spot on two L-shaped lines from the driver to its loads, and
found none for 16 nets of layout-pass-2, among them wire4540, the
crossbar's _1142_ and the east strip's place3975 (570 ps at its loads on
the global routes). It now walks the net's own global-route guides, cut
into 5 um pieces, from the driver to the farthest moved load, takes the
piece nearest half that length that lies in the core off every partition
and SRAM (pushed 2 um off an edge that it hugs), and runs twice. A probe
on layout-pass-2's global-route database found spots for req_way[6]
(348 um of route), _1142_ and place4216 that the old search had missed.

**Clock leaf slew.** net4839 (nine west-strip registers behind wire4843)
passed the ECO stage's split test (60 ps at SS on the first route) and
read 76.7 ps at SS and 66.8 ps at TT after the final route, with 15.7 fF
of wire against 13.5 fF. The split test now applies 50 ps at SS.

**Legalization after global placement.** On the new RTL global placement
diverged, reverted to a snapshot with 0.196 overflow and left
req_peer[104] beyond the legalizer's reach (DPL-0036). Legalization now
moves cells off the partitions and runs again on that error.

Run 1: the verdict ring's handle registers in the west strip
-------------------------------------------------------------

With the changes above (commit 370714d) the top went through placement
(+6.0 ps at SS), the clock tree (-9.6 ps, hold +8.0 ps), global route
(0 overflow, -21.5 ps in flow mode on a scan-out path, real paths -4.8 ps,
hold +8.0 ps) and a first route (10,759 markers). The ECO stage's
extraction then read::

    ECO: setup -79.4 ps at SS, hold -83.8 ps at FF, 174 slew and 0 capacitance misses, ...
    ECO: clock net clonenet_1_u_east_u_verdict_buffer__3437_, 14 registers from 794.6 ps against a mean of 540.5 ps at SS, no repeater chain to remove

Global placement had put 112 of the verdict ring's handle registers
(handle[0..7][2..15]) and 211 of its gates in the west strip beside the
dispatcher that writes them. The tree builder cloned their eight clock
gates into the west strip, and the clock-tree stage joins a clone to its
original's clock net, here leaves of the east strip's gated clock about
270 um away. The registers' clock came 730 to 795 ps at SS; hold repair,
bounded by its 20 ps setup margin on paths that already carried fifteen
hold buffers, ended at -56.5 ps at FF. The slew step itself worked: 55
repeaters on the global routes in two rounds, 16 nets still without a
spot. The run was stopped in the ECO route session.

Change: a placement region over the east strip holds every u_east cell
during global placement, and the placement stage removes it before
legalization (commit 0c3208f). Kept through legalization, it failed: the
legalizer keeps non-members out of a region, and 498 repair buffers that
global placement had added inside the strip found no site (DPL-0036).
After the change no u_east cell lies west of the vertical channel.

Run 2: stopped at the ECO route session's detailed route
---------------------------------------------------------

Commit 0c3208f, top at 14 threads to placement and 15 from the clock tree
on. The partition's stages, rebuilt from a copy of this tree at 8 threads,
gave files identical by MD5 to those of runs/layout-pass-1.rst (LEF, the
three timing views and models, final netlist, GDS), and its build was taken
into the cache.

====================================  ===========  ==========
Stage (flow's timer)                  setup at SS  hold at FF
====================================  ===========  ==========
global placement                      -225.9 ps
placement repair                      0.0 ps
detailed placement                    +1.1 ps
clock tree                            -28.1 ps     +6.8 ps
global route, after repair            -23.7 ps     +6.2 ps
ECO, extracted first route            -80.6 ps     -18.5 ps
ECO, after the second hold repair     -60.7 ps     +15.0 ps
ECO, its global routes                -103.5 ps    -32.4 ps
route session, its global routes      -114.3 ps    -42.3 ps
route session, after sizing           -10.7 ps     -37.2 ps
====================================  ===========  ==========

Global placement again diverged and reverted to a snapshot; legalization
passed without a retry. No u_east cell lies west of the vertical channel.
The clock tree's worst path is the verdict ring's slot_free into a clone of
the dispatcher's request-register gate (clone_1__2105_), whose 71 registers
lie on both sides of the top. The global route has 0 overflow before and
after repair (24.7% of the resources used, 19.5% in layout-pass-2, since
the die margin is closed). The first route, one pass, ended with 16,693
markers. The ECO stage's slew step added or sized 65 and then 20 drivers
and repeaters on the global routes. The flow mode leaves scan_mode free,
so its setup figures include the scan-out paths.

The route session's detailed route stopped at its start::

    [ERROR DRT-0222] Pin wire4469_split/A is not visited by any guide

The slow-leaf split had given net4465's buffer wire4469 a twin
(wire4469_split, five of its ten registers). The late-leaf step then moved
wire4469 onto the upper leaf net and removed the repeater (wire4421) that
drove their shared input, net4417, so the twin sat on a net with no driver
and its registers had no clock. The bypass now takes every load of the
kept repeater's old input net with it, and the stage fails before the
route session on any net with loads and no driver; on this run's ECO
database that check reports exactly net4417 (commit 7e56327).

Not done in this pass
---------------------

After the ECO stage's change the partition was rebuilt in the copy again
and gave the same files (its ECO stage ends before the changed code, since
nothing there needs repair). The ECO stage was started again on commit 7e56327 from this run's first
route and had not ended when the pass was recorded, so the top has no new
sign-off, and none of the four figures that this pass is for has a
measured value on the changed design. signoff/pending and the README keep
the figures of runs/layout-pass-2.rst. The partition was not signed off
again; its files are those of runs/layout-pass-1.rst.
