Top to GDS: channel repeaters, detailed route and the first sign-off runs
==========================================================================

The top was taken through detailed route twice in this round. The first
route continued the second pass of runs/top-route-1.rst unchanged, with the
views of partition sign-off run 5. The second started again from the
floorplan with the partition after its ECO (runs/partition-eco-1.rst) and
with fixed repeaters on the scan nets between the south pins and the
partitions.

First route: the flow of runs/top-route-1.rst
---------------------------------------------

The detailed router took 1 h 25 min at 8 threads (277,907 um of wire, no
violations after the 11th pass). Our own extraction then read::

    setup WNS slow      -36.4 ps
    hold WNS fast       -19.0 ps
    hold TNS fast     -324.9 ps

* Setup: the north-west partition's scan outputs (scan_out[5], -36.4 ps)
  and the crossbar's clock-gate enables in the east strip (-33.4 ps).
* Hold: 206 endpoints in the east strip, the worst from the crossbar's
  head pointer into a bank's read register, with the capture flop's clock
  98 ps later than the launch flop's at FF. The same path met hold on global
  routes, where the tree's wires are estimated on M5.

The scan outputs of the north-west partition went west from its pins into
the west strip, down the strip and east along the die's south edge to the
pins at the foot of the vertical channel, about 300 um::

    u_part0/scan_out[1] (22.1, 123.1)
    place3649 (7.2, 123.4)    west strip
    wire300 (7.3, 9.2)        west strip, south end
    output3949 (144.4, 4.0)   beside the pin

Repair had buffered the net along its Steiner tree, over the south-west
partition, and the repeaters were then moved to the nearest free rows,
which were in the west strip.

Channel repeaters
-----------------

The floorplan now gives each net that joins a south pin straight to a
partition pin a fixed BUFx4f about every 40 um, along the horizontal
channel to the crossing and down the vertical channel, one lane a net.
That is 64 repeaters on the 16 scan nets of the partitions.

==============================  ==============  ==============
Stage                           First route     Second route
==============================  ==============  ==============
detailed placement, setup       -5.1 ps         +3.8 ps
clock tree, setup               -20.6 ps        -1.4 ps
clock tree, hold buffers        507             232
global route, setup repaired    -40.4 ps        +0.4 ps
global route, hold              +2.3 ps         +7.8 ps
==============================  ==============  ==============

Second route
------------

The detailed router took 1 h 26 min at 8 threads, beside other jobs
(270,638 um of wire, no violations after the seventh pass). Our own
extraction then read::

    setup WNS slow      -20.7 ps
    hold WNS fast       -38.9 ps
    hold TNS fast     -301.4 ps

* Setup: only the crossbar's clock-gate enables in the east strip (8
  endpoints). The scan outputs now meet their budget.
* Hold: 214 endpoints, the worst from scan_in[3] into a bank's scan flop in
  the east strip, clocked 136 ps after the mean arrival that the port
  budget counts from::

      248.89  248.89   clock network delay (propagated)
      385.22  385.22   clock network delay (propagated)    capture flop

  The east strip's registers sit behind the east root gate and the
  register-level gates, and the tree builder does not balance gated
  branches against the free register tree at the top. This is the same
  spread that sign-off reports as port skew.

ECO route at the top
--------------------

The ECO stage was tried on the first route's database. Repair fixed hold
with 192 buffers but could not mend the scan outputs (RSZ-0062), and the
detailed router, with the wires of unchanged nets kept, again routed every
net of the block::

    [INFO DRT-0184] Done with 97431 vertical wires in 12 frboxes and 72964 horizontal wires in 9 frboxes.

So an ECO at the top costs a second full detailed route, about an hour and
a half. The run was stopped, and the stage skips repair and route for a
level that meets timing by 2 ps on its extracted wires.

On the second route the stage ran in full. Setup repair resized 7 cells and
swapped pins on 5 (-20.7 ps to +1.5 ps on the crossbar's gate enables), and
hold repair, from -41.0 ps, reported 2 inserted buffers (RSZ-0032). The
stage counted 183 new or resized cells, and the top grew from 20,981 to
21,158 cells, so repair made more insertions than its summary lines show;
this was not traced further. The block was routed again in 1 h 18 min at
8 threads (no violations after the seventh pass). After the final stage our own
extraction read::

    setup WNS slow       -9.8 ps
    hold WNS fast         5.9 ps

========================  ===============  ===============
Flow's extraction         Before the ECO   After the ECO
========================  ===============  ===============
setup WNS, SS             -20.7 ps         -9.8 ps
setup TNS, SS             -83.9 ps         -25.9 ps
hold WNS, FF              -38.9 ps         +5.9 ps
hold TNS, FF              -301.4 ps        0
========================  ===============  ===============

Sign-off structure check
------------------------

The first top sign-off run failed its structure check on 20 constant
outputs and 5 unread inputs::

    fail constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output": slowpath_data[0], ...
    fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": hdr_data[19], ...

Both are stated in the interface specification: the slow-path request's
header type (a miss is always a data header) and its reserved bits [17:0],
and the header's reserved bits [23:19]. They are listed under [[allow]] in
signoff/rdv_top.toml with that reason.

Sign-off runs
-------------

The first route was signed off as it stood (the flow before the channel
repeaters, partition run 5). The second route was signed off twice: first
with its routed database standing in for the ECO stage's output, while the
ECO's second detailed route was still running, and then after the ECO
stage, as the flow builds it.

=====================  =====================  =====================  =====================
Check                  First route            Second, before ECO     Second, after ECO
=====================  =====================  =====================  =====================
structure              FAIL (reserved bits)   pass                   pass
setup, SS              -64.8 ps (3)           -33.2 ps (9)           -55.1 ps (8)
hold, FF               -20.4 ps (53)          -11.9 ps (53)          pass
port skew, SS          162 ps                 161 ps                 162 ps
clock slew, TT         72.9 ps (19 pins)      67.1 ps (3 pins)       66.7 ps (3 pins)
data slew, SS          128 pins over          142 pins over          142 pins over
drop VDD / VSS, SS     0.93% / 1.14%          0.93% / 1.14%          0.93% / 1.14%
DRC, LVS               pass                   pass                   pass
levels                 FAIL (partition)       pass                   pass
=====================  =====================  =====================  =====================

After the ECO stage hold passes in every mode and corner, and the worst
setup path is an input port into a clock-gate enable. Hold repair had put
six buffers on slowpath_ready, because the slow path's gate is clocked early
against the mean arrival that the port budget counts from; at SS the same
buffers cost setup::

    fail setup/func/SS: -0.05508 ns (at least 0), slowpath_ready to u_slow_path/_3644_/ENA; 8 of 9980 endpoints miss

Our own extraction read -9.8 ps on this database, on the crossbar's gate
enables, so the flow did not see this path as the worst.

In the second route the scan outputs meet their budget, and the worst setup
path is the east root gate's enable, which starts at the slow path's
miss_done_valid in the west strip and crosses the die to the east strip::

    fail setup/func/SS: -0.033177 ns (at least 0), u_slow_path/miss_done_valid$_DFFE_PP_/QN to clone_1_u_east/u_clock_gate.u_icg/ENA; 9 of 9980 endpoints miss

The second sign-off run first failed its structure check on eight scan
outputs with two drivers and a loop through their repeaters::

    fail loop: 8 combinational loops not listed under [[allow]] what = "loop": (channel_repeater_scan_out_10_0, ...
    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10], ...

In the database each chain was correct, but the floorplan moves the port to
the net after the last repeater, and the driver's net kept the port's name,
so the netlist writer joined it to the port as well. The final stage now
renames such a net (``scan_out[10]_driver``), and the check passed.

Own checks on the final netlists and sign-off's parasitics (`make checks`,
top after its ECO stage):

=================  ==========================================================
Check              Result
=================  ==========================================================
scan flush         pass, 14 chains
reset X            pass
VT share           pass, no SLVT cell
drop at 1.25x      pass, 1.79% worst (VSS at SS) of 3%
flat timing        FAIL: setup -69.5 ps at SS on the slowpath_ready path;
                   hold into a partition -5.0 ps at FF (+5.1 ps for the
                   partition alone)
clock report       top flops 343 to 617 ps at SS, partition flops flat 489
                   to 585 ps, partition clock pins 195 to 229 ps
idle power         FAIL: 18.5% at SS, 15.2% at FF
throughput         1.000 on the workload at 12, 16 and 24 slots
=================  ==========================================================

What is left at the top is mostly clock balance: the east strip's gated
branches arrive 136 ps after the mean and the slow path's gate well before
it, which sets the port skew, the hold buffers on the ports and the setup
misses that they cause. The data slews
come from repeaters moved off the partitions. Both need the top to be built
again from its tree and placement stages, with the gated and free branches
balanced and repeaters kept in the channels.
