Top: ECO steps for the misses of top-route-6
============================================

The top's sign-off run of runs/top-route-6.rst left setup, hold, port skew
and data slew open. This round reads each miss on that build's final
database, adds a step for it to the ECO stage (only eco.tcl changes, so the
cached first route stands), and runs the top's ECO stage, final stage,
views, sign-off and our own checks again in the same clean clone.

Causes
------

Each probe below read the final database and SPEF of top-route-6 or its
first route with the ECO stage's extraction, at 1 to 3 threads, and wrote
nothing into the build.

* Setup at slowpath_ready. On the first route the path into the slow
  path's clock-gate enable (u_slow_path/_3644_/ENA) met by 95.8 ps at SS.
  Its hold miss was elsewhere: slowpath_ready into the output skid
  register u_slow_path/u_out_skid.skid_valid read -5.1 ps at FF, that
  register being clocked 62 ps after the reference register. Hold repair
  put three buffers (hold6124, hold6125, u_slow_path/hold6126) on the
  port's net ahead of u_slow_path/_3585_, where the two paths split, so the
  clock-gate path took them too::

      first route  hold5242, input3928, _3585_ ...          arrival 170.9 ps   slack +95.8 ps
      final        hold6124, hold5242, hold6125, input3928,
                   hold6126, _3585_ ...                     arrival 262.6 ps   slack -18.2 ps

  The reference register of the port budget also moved, from 567.1 ps on
  the first route to 593.3 ps on the final database (flow timer, SS). The
  ECO stage reads its constraints before its extraction, so the register
  nearest the mean is chosen on arrivals without wires; sign-off reads the
  extraction first, and on top-route-6 it chose
  u_ingress.u_skid.skid_valid (589.8 ps late at SS).
* Hold of the two scan hops. Both run from a header-store entry register
  through a BUFx12f that the slew step had added (slew_buffer_33 and
  slew_buffer_30) into a slow-path SI pin. On the first route the hop into
  u_out_skid.skid_data[37] met by 20.7 ps at FF, its data arriving
  87.2 ps after the launch clock; on the final database it arrived 66.5 ps
  after it, through the strong driver that came after hold repair.
* Port skew. The two late port registers and two more in queue bank 0
  hang two clock-net repeaters (wire4386 behind max_length4387, wire4388
  behind max_length4389) below their leaf buffers and arrive 615 to 620 ps
  against a mean of 545.6 ps on the first route. Four more leaves arrive
  30 to 35 ps late behind chains of three and four repeaters from the
  upper tree; they are within the limit.
* Data slew. The 15 pins fall into two kinds::

      pin                                   slew    driver                      wire
      u_east/barrier_payload[13]/D          387.1   place3194 BUFx12f, 22 ps    183 um, 35.5 fF
      _2033_/Y                              379.0   _2033_ INVx2 itself         135 um, 44.8 fF to u_part3
      _1575_/Y                              369.9   _1575_ INVx3 itself         150 um, 62.3 fF to u_part3
      u_reset.u_reset_sync.first_stage/D    357.4   input3922 BUFx2, 263 ps     140 um, 38.6 fF
      u_east/u_crossbar/_1156_/A            350.0   place3614 BUFx12f, 17 ps    147 um, 32.4 fF

  Behind a strong driver the far end is slow from the wire's own
  resistance, and a stronger driver does not help; a partition pin is not
  a slew check of its own, so a weak driver there fails at its own
  output. The ECO stage's sizing on global routes skipped both: it read
  only cell inputs, left out partition pins, and only sized buffers.

Changes to the ECO stage
------------------------

* Late leaves. A leaf whose registers all arrive more than 50 ps (the
  port-skew limit) after the mean at SS, behind the resizer's clock-net
  repeaters (wire*, max_length*), is moved to the net above the chain and
  the repeaters are removed (commit c564c16). A first start at 30 ps also
  moved the four leaves behind chains of three and four repeaters from the
  upper tree and read hold -85.6 ps at FF after the edits, so it was
  stopped and the limit set to 50 ps (commit 8b20756).
* Hold buffers on setup paths. After hold repair and the setup repair that
  follows it, a buffer of this stage's hold repair on a path under the
  setup margin (20 ps) is taken out, and the nets of that path are kept
  from the next hold repair.
* Hold after the slew step. Hold is repaired once more after the slew step,
  on the extraction with estimates for new nets.
* Slow global routes. On the global routes, every pin over 260 ps counts,
  driver outputs too; a small buffer or inverter driver is sized up, and a
  load over the limit more than 60 um from its driver gets a BUFx12f
  repeater halfway to its loads, moved off any partition. No net whose
  loads have less than 20 ps of hold slack is changed.

ECO stage
---------

Commit 8b20756, 12 threads, from the cached 5_2_route.odb::

    ECO: clock net net4384, 2 registers from 619.8 ps against a mean of 545.6 ps at SS,
         moved to clknet_1_1__leaf_u_east\/g_bank\[0\].u_bank\/_1032_ past wire4388 max_length4389
    ECO: clock net net4382, 2 registers from 615.4 ps ..., past wire4386 max_length4387
    ECO: setup -52.4 ps at SS and hold -28.9 ps at FF after the clock and scan edits
    ECO: clock pin u_east/g_bank[0].u_bank/buffer_state[1][2]$_DFF_P_/CLK after the bypass, 22.3 ps of slew at SS
    [INFO RSZ-0032] Inserted 675 hold buffers.
    ECO: u_east/g_bank[3].u_bank/_1962_/ENA, 18.2 ps at SS, passes hold buffers hold6380
    ECO: 1 hold buffers taken off setup paths, 22 nets kept from the next hold repair
    Slow nets strengthened: 165 of 166
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: setup -34.7 ps at SS and hold 14.0 ps at FF after the second hold repair
    ECO: 47 drivers sized up or repeaters added on the global routes
    ECO: on the global routes, setup -62.7 ps at SS and hold 8.7 ps at FF

The stage's last global route left two gcells one track over (capacity 26,
usage 27, in the west strip), as the first global route of this build had,
and the detailed route cleared them. On the global routes 25 drivers were
sized up and 22 repeaters added; 15 of
the repeaters were moved off a partition, by 9 to 60 um, and so were two
hold buffers of the repair (hold6414 by 52 um and hold6792 by 60 um). The slowpath_ready path to the clock-gate enables was not under the
20 ps margin on the stage's own timer after repair, so none of its hold
buffers was taken out.

Flat timing against the partition's abstract
--------------------------------------------

Flat timing of top-route-6 missed setup by 42.7 ps at SS from the top's
req_peer[43] into u_part1 (partition pin req_peer[15]), while the top's
sign-off, which reads the partition's abstract, gave that pin +64.6 ps. We
timed the path both ways on the sign-off netlists and SPEF of that build,
and took the abstract's arc apart in a partition session (openroad and sta,
SS, func mode; each run gave the check's own figures first):

===========================================================  =========  =========
Point                                                        Abstract   Flat
===========================================================  =========  =========
launch req_peer[43]$_DFF_P_/CLK                              571.8      571.8
_1771_/Y (INVx8, 45.7 fF, 142.6 ps slew)                     812.8      812.8
u_part1/req_peer[15] (slew 379 to 380 ps)                    933.0      933.4
setup seen from the pin                                      144.1      250.6
slack                                                        +64.6      -42.7
===========================================================  =========  =========

``write_timing_model`` gives the pin one scalar setup value, 447.4 ps of
data less 335.2 ps of clock plus the flop's 32.0 ps, worked out with 0 ps
of slew at the data and clock pins and without the partition's 5% derates
or its uncertainty. The 107.3 ps break down as follows:

======================================================  =======
Cause                                                   ps
======================================================  =======
data pin slew of 379 ps against the arc's 0 ps           +70.2
clock pin slew of 24 ps against 0 ps                     -6.7
5% derate inside the partition (data and clock)          +43.0
pin nets timed as one wire in flat timing                +0.8
======================================================  =======

The top's wire from _1771_ runs about 164 um to the partition pin without
a repeater. The partition's own sign-off assumes a BUFx2 at the pin (19 ps
of slew) and passes with +9.9 ps. A partition input pin has no slew limit
in the abstract, so sign-off does not list the 380 ps; in flat timing 127
of the 320 partition input loads see over 200 ps at SS and 44 over
320 ps, and one more is within 5.2 ps (u_part1/hold2327/A, 515 ps of
slew). At FF the abstract reads the hold of u_part2/req_peer[5] 15.8 ps
better than flat timing (13.6 ps against 29.4 ps), about what the 5%
derate on the partition's data and clock gives.

So the top's sign-off with this abstract is optimistic at partition
inputs, and flat timing is the figure to trust there. The fixes found,
none of them run yet:

* hold the partition input pins to a slew limit in the top's repair and
  ECO steps, with repeaters where the driver is already strong (the slack
  into s1_follows falls from +26.9 ps at 0 ps of pin slew to -15.0 ps at
  150 ps);
* carry the partition's derate into the top, for example as extra
  uncertainty at u_part*/clk (about 45 ps setup and 16 ps hold), or in
  the abstract itself;
* write the abstract from a realistic input slew.

Each changes the top's constraints or its partition views, and so the
whole top flow from its floorplan.

The detailed route reached no violations after 2 h 47 min at 12 threads
(9,827 violations after the first pass, then 1,613, 1,247, 32, 10, 7, 6,
6 and 0), longer than the 2 h 19 min of top-route-6 because CI and two
probes ran beside its first passes. The final stage's own timer read::

    setup WNS slow      -31.8 ps
    hold WNS fast         2.7 ps
    slowpath_ready (input)   u_slow_path/_3644_/ENA (ICGx1_ASAP7_75t_R)   -31.84

.. image:: pictures/rdv_top_route7_final.png

Sign-off
--------

The partition's sign-off run (3 threads, with the bench of commit c02ff80,
whose backpressure run now also holds misses in one partition) gave
SIGNOFF PASS with the figures of its runs 8 and 9. The top's first run
said SIGNOFF FAIL on the stale rows of hold and port skew, which now pass,
and on the new clock-slew miss; the pending rows were then written anew
(commit 444248d), and a run with ``--record`` (9 threads) wrote the
figures into runs/signoff.csv::

    SIGNOFF OPEN rdv_top (not signed off): 26 passed; open: slack, clocks, electrical

============================  ======================  ======================
Figure (top, sign-off)        top-route-6             top-route-7
============================  ======================  ======================
setup at SS                   -14.7 ps, 3 endpoints   -19.0 ps, 12 endpoints
hold at FF                    -5.1 ps                 +2.7 ps
port skew at SS               75.4 ps                 46.7 ps
clock slew at TT              52.6 ps                 70.2 ps (2 pins)
data slew over 320 ps at SS   15 pins, 387 ps         2 pins, 334.6 ps
drop VDD / VSS at SS          0.93% / 1.13%           0.93% / 1.13%
drop VDD / VSS at FF          0.71% / 0.76%           0.76% / 0.76%
power at SS / FF              116.16 / 118.86 mW      116.17 / 118.87 mW
cell area                     3,523.7 um2             3,533.9 um2
ECO hold buffers              678                     678
============================  ======================  ======================

* Hold, port skew and most of the data slew are mended. The two late
  leaves' registers now arrive near their leaf buffers.
* Setup is worse, and every miss is a clock-gate enable. slowpath_ready
  carries the same three ECO hold buffers as before (hold6119 to
  hold6121), because the stage's own timer read the path above its 20 ps
  margin after repair: its port reference register is chosen before the
  extraction is read. The crossbar's and the header store's gate enables
  (-13.2 and -12.4 ps) were not timed apart from the flow mode's
  scan-out paths, which dominate the stage's worst slack.
* The bypass of the two repeaters on wire4388's leaf put two registers
  about 40 um from their leaf buffer; the stage read their clock slew on
  the first route's wires of that net (24.6 ps at SS), and the route made
  it 70.2 ps at TT. A buffer of the leaf's size beside the moved registers,
  as the stage's leaf split does, would have kept the slew.
* The two slow pins left were under 260 ps on the global routes.

Our own checks
--------------

``make checks`` on the sign-off netlists and SPEF of this build: scan
flush (14 chains), four-state reset, clock report, VT share (0% SLVT),
idle power (14.3% at SS, 10.6% at FF), drop at 1.25 times the virus load
(1.70% at most) and throughput pass. Flat timing fails on setup only::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS   Into setup    Out setup    Into hold     Out hold
    func   SS          -41.3     -197.9       18.5        0.0        -31.9         12.1         39.6         71.1
    func   FF          207.6        0.0        2.7        0.0        249.9        452.5          8.7         18.2

Its worst path is slowpath_ready into u_slow_path/_3644_/ENA (-41.3 ps):
with the partitions' flops in the mean, the port's reference register is
u_east/u_verdict_buffer/handle[2][29] at 610.0 ps late at SS. The path
from req_peer[43] into u_part1 reads -31.9 ps (-42.7 ps on top-route-6),
and hdr_data[62] into head_class[1] -13.3 ps. Hold passes in flat timing
for the first time (+2.7 ps at FF).

Not done
--------

* The repeaters of the step on global routes were placed with a hold
  guard only; their effect on setup was not checked.
* The flat-timing fixes above were not run.
* The build again spans the cached first route of an earlier session, and
  its ECO stage was started by hand as the Makefile starts it.
