Calmwater-RDV implementation plan
=================================

Calmwater-RDV validates the reliable-datagram headers of one 800 Gb/s NIC
port. It takes one 128-bit header a cycle at 1.0 GHz, finds the sender in a
4,096-peer table split over four hardened partitions, classifies the PSN as
new, duplicate or outside the window, updates the sender's receive bitmap and
the receive queue's state, and returns a 64-bit verdict for every header in
arrival order. Peers that are not in the table go to firmware as slow-path
requests. What is seen at the ports is specified in the Calmwater-RDV
interface document; this plan covers how the block is built.

The process is ASAP7. RTL is SystemVerilog, synthesis is ORFS with our own
Yosys script, and every later stage is our own OpenROAD Tcl. Synthesis and
the partition's stages run at 8 threads and the top's OpenROAD stages at 12,
since the placer and the routers give the same result only at the same
thread count.

Levels
------

=====================  ============  ==========================  ===================
Level                  Module        Instances                   Cell estimate
=====================  ============  ==========================  ===================
partition (hardened)   ``rdv_part``  ``u_part0`` to ``u_part3``  22,000 each
top                    ``rdv_top``   1                           17,000 own
=====================  ============  ==========================  ===================

About 105,000 placed cells and 20 SRAMs in all: four ``fakeram_256x128`` in
each partition and four ``fakeram_256x64`` at the top. The verdict ring depth
``VBUF_DEPTH`` (12 to 24) is the sizing parameter of the top, set to 12 after
the first synthesis.

Clocks, modes and reset
-----------------------

* ``clk`` is the core clock at 1.0 ns. ``scan_clk`` is the scan shift clock at
  10 ns, asynchronous to ``clk``. A clock mux wrapper at the top input selects
  ``scan_clk`` when ``scan_mode`` is 1, and every register of both levels runs
  on its output. Each partition has one clock port.
* Modes are ``func``, ``shift`` and ``bist`` (interface document, Modes).
* Timing holds at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 8 ps
  hold uncertainty. The SRAM views are typical only and get a 10% derate.
* ``rst_n`` is synchronized by a two-flop wrapper, stretched to at least 8
  cycles and sent to every unit and partition through one more register, so
  that every unit leaves reset on the same edge. Every other flop has a
  synchronous reset, because the ASAP7 scan flops have none.

Pipeline
--------

The uncontended path from header handshake to verdict handshake:

=====  ===========  ======================================================
Cycle  Where        Work
=====  ===========  ======================================================
0      west strip   header in the ingress skid buffer
1      west strip   partition hash, slot allocation, request register
2      partition    input register, SRAM address
3      partition    SRAM read, four tag compares, way select
4      partition    classify, bitmap update, write-back, forwarding
5      partition    output register
6      east strip   crossbar skid register, bank arbitration, SRAM address
7      east strip   queue SRAM read
8      east strip   queue update, write-back, forwarding
9      east strip   verdict slot complete
10     east strip   verdict output register
=====  ===========  ======================================================

That is 11 edges from handshake to handshake, against the limit of 12. A slot
is held from cycle 1 until the verdict leaves, about 11 cycles, so 12 slots
carry one header a cycle when nothing is delayed. Each slot costs about 325
cells at the top, and depth 12 brings the top nearest its 17,000-cell
estimate, so ``VBUF_DEPTH`` is 12. The cycle simulation (``make throughput``)
gives 1.000 headers a cycle on the workload at 12, 16 and 24, and 0.996, 1.000
and 1.000 with random spread. The random-spread run installs 1,024 peers
(peer i in set i[7:0], way i[9:8], its queue in the bank of its partition),
sends 22,000 new data headers whose peers are drawn uniformly from them with
both readies held at 1, and counts the last 20,000.

Two loops are held to one cycle:

* Cycle 3 carries the SRAM access (218 ps typical, 240 ps with the derate),
  four 20-bit tag compares and the 4-way select, so that the next header of the
  same set sees the result.
* Cycle 4 carries ``d = PSN - E``, the verdict and the entry update, and feeds
  the updated entry to a same-peer successor in the next cycle. The stored
  bitmap keeps bit 0 clear, so the advance amount and the shifted bitmap depend
  only on the stored entry and are computed a cycle early. The PSN compare only
  selects among them.

Partition
---------

* A 4-entry request FIFO at the pins, bypassed when empty, so that one busy
  partition does not stop the dispatcher.
* The set index is ``peer[7:0]`` and the tag ``peer[27:8]``. Each way is one
  256x128 SRAM holding valid, tag, expected PSN, bitmap and queue pointer
  (119 bits used).
* The SRAMs are single port. Reads go first, and write-backs wait in a 2-entry
  write buffer that uses the port in cycles with no read.
* A header whose set has a pending write of another request stalls before its
  read, and the write goes first. A header that directly follows one of the
  same peer takes the forwarded entry and does no read. Installs and
  invalidates are writes and never forward.
* Reads are issued only when the output queues can take every header in
  flight, because SRAM read data is valid for one cycle only and the read
  stages never stall. A forwarded lookup needs the same room, since it also
  produces a hit or a miss.
* The conflict check is by set, against every request in the read and
  classify stages and every write-buffer entry, the same peer included. The
  only exception is a lookup of the same peer directly ahead, which forwards.
  A header of the same peer one or more cycles behind therefore waits for the
  write and reads the updated entry.
* A read also needs room in the write buffer for the request in the classify
  stage, so the buffer never overflows.
* Only new packets, installs and invalidates write back.

These rules, and the bank's below, were settled with the pipeline model
(``make model``), which compares every verdict with a one-at-a-time machine.
Each error trace that the model gave while a rule was missing is a directed
test in the bench.

* After reset and after BIST, a sweep writes every word invalid, and
  ``req_ready`` stays low until it ends.

Top
---

* The dispatcher (west strip) hashes the peer ID to a partition by XOR fold,
  allocates the next slot of the verdict ring, writes the header into the
  header store and sends the handle and queue ID east once per slot. Each
  partition has its own request register, so the dispatcher stops only for a
  full ring, a partition whose register is still full, or an outstanding queue
  operation.
* Partitions get only the fields they use (73 signals a request) and return
  misses as slot numbers (11 signals), so the 128-bit header never crosses the
  die.
* The crossbar has one 2-entry skid buffer per partition on the east side of
  the channel and a round-robin arbiter per bank. Valid and ready both cross
  the channel from flops.
* Four queue banks (east strip) hold message sequence and credit of 256 queues
  each (11 and 16 bits, 27 bits of the 64-bit word). Reads go first, write-backs are buffered, and a same-queue successor
  takes the forwarded state. A read whose queue has a write pending in the
  update stage or the write buffer waits for it, unless the hit directly ahead
  forwards. Only new hits and queue operations write. Distinct queues in one
  bank are limited to one hit in two cycles by the single port.
* A queue write or credit add is a barrier. The dispatcher stops behind it, and
  the east strip applies it through the bank's own update path once every older
  slot is complete.
* The verdict ring completes slots from the four banks, the slow path and the
  dispatcher, and releases its head in order through the verdict skid buffer.
* The slow path (north end of the west strip) merges the four miss streams
  round robin, reads the header store by slot into a 4-entry FIFO and drives
  ``slowpath_*``.

Memories and wrappers
---------------------

SRAMs, clock gates (``ICGx1_ASAP7_75t_R``), the clock mux and the reset
synchronizer are instantiated only inside wrapper modules. The SRAM wrapper
holds the BIST mux. Each partition has a March C- engine for its four SRAMs
and the top has one for the four banks.

Clock gating and test
---------------------

* Each partition gates its own tree at its ``clk`` port. Only the request FIFO,
  the input register and the wake logic run on the free clock. The east strip
  has its own root gate. Every root-gate enable includes the reset, the sweep
  and ``bist_mode``, so a reset with no traffic still reaches every flop.
* Yosys ``clockgate`` adds the register-level gates. The RTL writes the
  synchronous reset inside each register enable, so that no gate hides it.
* Every flop except the reset synchronizer's is a scan flop (SDFH, QN only),
  swapped and stitched by our own odb script after placement. Each partition
  declares two chains in its RTL and the top has four of its own, 12 in all at
  the top ports, balanced within each level. The ICG test enable is
  ``scan_en``.
* The top's own registers all lie in the west and east strips, so each of its
  four chains ends on a strip register whose wire to its ``scan_out`` pin
  crosses a partition. The routed database's ECO stage puts an AND with
  ``scan_mode`` beside each of those four pins' output buffers: outside test
  the pins stay at 0, as the RTL's tie states, and no functional register
  drives a port that only test reads (the register behind ``scan_out[2]``
  missed the 500 ps budget by 57.6 ps before).

Clock trees
-----------

The trees are built by our own stage after placement, and the SDC is read
again once they exist, so that the port budgets count from the mean clock
arrival of the built tree.

* Partition: the tree builder grows the tree from the root gate at the
  ``clk`` port. The wrapper's ICGx1 gave 160 ps of slew at SS when it drove
  the whole tree, so the stage sizes the root gate to ICGx4. The SRAM clock
  pins stay on the builder's macro tree, because moving them to the nearest
  leaf of the register tree clocked them later than the flops and cost hold
  buffers. Registers are clocked about 390 ps after the port at SS.
* The tree builder balances the partition's free branch (the input
  registers and the wake logic) against the gated tree with chains of its
  root buffer, BUFx12f. Those chains toggle in idle and took 0.23 mW of the
  partition's 0.38 mW idle power at SS. After the tree, each chain keeps its
  last stage and its other stages become BUFx2 RVT cells, trimmed to the old
  delay to within one stage.
* Clock wires longer than 30 um in the partition and 50 um at the top get
  repeaters after the tree. The router took one 45 um partition leaf wholly
  on M2 and M3, which gave 95 ps of clock slew at TT against 60. At 30 um the
  top took 191 repeaters and 140 ps more insertion delay, so it keeps 50 um.
* Top: the clock mux and a root buffer stand in one row at the ``clk`` pin.
  The clock, scan clock and reset pins are at the foot of the vertical
  channel, because the middle of the south edge lies under the south-east
  partition. The root buffer drives a trunk laid in the channels, since no
  cell can stand on a partition: firm BUFx12f repeaters at most 35 um apart
  climb the vertical channel to its crossing with the horizontal channel,
  where a hub drives one chain to each side. Each chain runs along the
  horizontal channel, with a repeater at each pair of partition ``clk``
  pins, and ends in a tap buffer 4 um into its strip, which starts that
  strip's register tree; the east root gate hangs beside the east tap. The
  partitions take the clock ahead of the top's own registers because their
  own trees are deep, and the east root gate stays beside the logic of its
  enable. The tree builder works only from the taps' nets and the clock
  gates' nets. Given the whole clock network, it buffered the port ahead of
  the mux, cloned the mux and hung the root gate at a leaf, which put the
  top's registers at 600 to 900 ps.
* A top clock gate on a tap net whose registers stand in both strips
  (three at the top) gets a twin in the other strip, with the same enable
  and test enable, for the registers there, on that strip's tap. The tree
  builder otherwise clones such a gate itself and hangs the clone on the
  original's net, so that one strip's tree reaches across the partitions.
* The top's SRAM clock pins are moved to the nearest leaf of the register
  tree after it is built.
* With the nets listed, the tree builder balances each gated branch on its
  own, and the top's registers spread from 347 to 680 ps at SS after the
  tree on placement estimates (runs/layout-pass-5.rst). After the tree,
  each clock branch whose registers all arrive before the 90th percentile is
  delayed by a chain of BUFx2 RVT cells, placed after the clock gate where
  there is one, so that most of the added stages stand still in idle.
  Nothing is added above a partition's clock pin.
* Setup repair at the top runs without gate cloning in every stage, because
  it cloned the east root gate and a register-level gate after the tree.
  The tree builder itself clones a clock gate whose registers fall into
  two clusters (its "clock gate cloning" step, which has no option to turn
  it off in this OpenROAD build); with the twins above it cloned none at
  the top in runs/layout-pass-5.rst. A clone's name holds a '/' that the
  flow's SPEF reader cannot match, so the ECO stage renames any clone
  before it extracts. At the top the clock nets are also kept from
  repair, since repair before the tree had put two repeaters between a
  leaf buffer and three port registers (76 ps of port skew). The flow SDC
  gives the paths into a partition 20 ps of hold uncertainty, since flat
  hold there read 11 ps worse than against the partition's timing view.
* The gated and free branches at the top reach their flops up to 100 ps apart
  at FF. Each top chain is therefore put back in order after the tree, leaf
  net by leaf net with the latest first, so that no shift hop runs from an
  early flop into a later one. The partitions' chains keep their placement
  order.

Floorplan
---------

Partition
~~~~~~~~~

The four way SRAMs (16.72 x 84 um, pins on their west edge on M4) stand in a
row along the north edge, R0, each with about 13 um free on its west side for
its pin escape. The row sets the width:

* 4 x (16.72 + 13) um = 118.9 um, plus about 5 um of margin, gives 124 um.

The area at 52% utilization sets the height:

* 22,000 cells at about 0.096 um2 average is 2,110 um2, and the four SRAMs are
  4 x 16.72 x 84 = 5,620 um2.
* (2,110 + 5,620) / 0.52 = 14,870 um2, so 124 x 120 um.

The tag compare and way select sit in and just below the row. Request and miss
pins are on the west edge and hit pins on the east edge, all in the southern
half. ``clk`` is at the middle of the south edge, with scan and BIST pins
beside it. The partition routes on M1 to M6.

The first synthesis gave 6,545 cells, not 22,000, and the floorplan script
sizes the outline from that count. Cells and SRAMs take 6,528 um2, which at
52% is a core of 12,550 um2. With the row at 118.9 um wide, the partition is
121.1 x 108.0 um (core 118.9 x 105.8 um, aspect 0.89).

Top
~~~

The four partitions form a 2x2 cluster with 12 um plain channels that hold only
routing, repeaters and clock buffers. The north row is R0 and the south row MX,
so the SRAM rows face the outer edges and the logic faces the horizontal
channel. A west strip of about 20 um holds the header pins, ingress,
dispatcher and header store, with the slow path under the ``slowpath_*`` pins at
its north end. An east strip of about 36 um holds the crossbar skid buffers and
arbiters, the four banks stacked with their pins facing west, the verdict ring
and the verdict pins. The clock, reset and scan pins are at the foot of the
vertical channel, and the BIST pins at the foot of the west strip, below the
control and ingress logic that samples ``bist_mode``. With the smaller
partitions the outline is 314.5 x 232.5 um. Top signals route on M1 to M7 and cross the partitions on M7 only. The die
margin under the south partitions and over the north ones has no rows, so it
is closed to routing on M2 to M6, and long nets take the channels, where
repeaters can stand. The slow-path pins end 2 um short of that closed
margin, so that no pin's landing reaches into it. Global placement keeps the east strip's logic in
the strip through a placement region, so that the verdict ring's registers
stay beside their clock tree.

Channel capacity is counted from the RTL port widths:

=====================================  ============  ============
Signals                                West half     East half
=====================================  ============  ============
requests to the east partitions        2 x 73        
misses from the east partitions        2 x 11        
hits from the west partitions                        2 x 19
slot writes, miss completions, return  81            81
Total                                  249           119
=====================================  ============  ============

The horizontal channel has 250 tracks on M4 (48 nm pitch) and 187 on M6
(64 nm pitch) in 12 um, 437 in all before the power straps take their share.
The west half is the crowded one, at 57%.

The partitions' scan ports run to the south pins at the foot of the vertical
channel, up to 190 um away. Repair buffers such a net along its Steiner tree,
which crosses a south partition, so the floorplan places fixed repeaters on
each of these 16 nets instead: about every 40 um along the horizontal channel
to the crossing and down the vertical channel, one lane a net. At 0.5 ps/um of
repeated wire that leaves about 100 ps for the longest net, inside the 500 ps
budget of these ports in the functional modes.

Power grid and IR drop
----------------------

* Partition: M1 and M2 rails, M5 straps on a 2.7 um pitch and M6 straps on
  5.4 um, supply pins on M6. M5 straps over the SRAMs meet their M4 supply
  pins. Each rail reaches M5 through a stack of three single-cut vias, which
  holds most of the partition's drop, so M5 has half the pitch of M6.
* Top: M7 straps over the partitions meet their M6 pins. M8 and M9 carry power
  only, as a dense mesh under the bumps.
* Bumps: one array on a 50 um pitch over the whole top outline, first site at
  25 um in x and y, with VDD and VSS on alternate sites in both directions
  (6 by 5 sites over 314.5 x 232.5 um, 15 of each rail, 50 um from a bump
  to the nearest of the other rail). Each bump is a set of source points on
  the M9 straps under a 16 um pad.

The limit is 3% on VDD and on VSS at 1.25 times the power-virus load. Static
drop is linear in current, so that is 2.4% at the simulated virus load. The
drops of the two levels add, and we share it as 0.6% in the partition and
1.8% at the top. The SRAM models carry no power, so 4.0 mW is used for each
256x128 and 2.2 mW for each 256x64, and the IR figures are estimates.

The clock roots are where we expect the hot spots: each partition's root
gate and the first levels of its tree, and the top's root row at the foot of
the vertical channel. They are cleared with added straps and vias and by
spreading clock buffers, without giving back timing, and each move is
recorded with the hot spot that it cleared (see the run records).

Routing and ECO
---------------

Both levels are routed on the global router's guides with a quarter of
every layer held back. Repair on the global routes fixes slew and
capacitance, then setup at SS and hold at FF. The ECO stage then extracts
the routed wires and repairs what is still missed.

* Repair reads the extraction over a placement estimate of every net, so
  that the nets that it makes or changes are timed with an estimate of
  their wires, not as wireless. Without it, the hold buffers on
  slowpath_ready's net read met after repair and 39.2 ps short of setup
  at SS after the reroute (run top-route-5).
* A level that meets setup and hold by 2 ps on its own extraction, with no
  slew, capacitance or clock fault, keeps its routed database unchanged.
  The partition does.
* At the top, hold is repaired with 15 ps of margin, and no hold buffer may
  leave a path with less than 20 ps of setup slack. Setup is repaired again
  after hold.
* A leaf clock buffer whose registers all arrive more than 40 ps before the
  registers' mean at SS on the extraction gets a chain of delay cells at
  its input, as the clock-tree stage's branch balance does. The top's
  leaves behind clock-net repeaters read up to 75 ps early, and three port
  registers among them set the port skew of run top-route-5.
* Repeaters that repair puts over a partition are moved off it, which
  leaves the long wire over the partition on its first driver. Every net
  that still reads over 250 ps of slew at SS gets a strong driver (INVx8 or
  BUFx12f, or a BUFx12f behind any other driver), against the limit of 320
  ps. After the global route, a buffer or inverter that drives a pin over
  300 ps on the global routes is sized up as well (not a hold buffer),
  since a net that routes round a partition through the channels is much
  longer than its placement estimate.
* Buffers that drive nothing are removed, and a load more than 20 um from
  its tie cell gets a tie of its own.
* After a repair the stage removes every signal wire, routes the level
  globally from the start, and routes it in detail again. The detailed
  router in a new session routes every net over the wires left in place,
  which gave 101,500 violations in its first pass on the partition. Probes
  on the partition tie those violations to the stage's own extraction, and
  without it keeping the wires saved no time.
* An incremental global route left a net without guides, and the detailed
  router then skipped it with no violation and no warning (one net at the
  top). Before its detailed route the stage checks that every signal net
  with two or more pins has guides, and after it that each has a wire;
  either miss fails the stage (after the route, the routed database is
  kept as 5_3_eco_unrouted.odb).
* At the top a hold stage follows on the ECO stage's routed database, for
  hold at SS, TT and FF (the ECO stage repairs hold before its route
  session, whose sizing and new wires move hold afterwards, and it reads
  SS and FF only). In each round the stage extracts the routed wires in a
  session of its own, since extraction drops the router's patches from
  the database in memory; where a corner reads under 3 ps, it repairs hold
  to 6 ps with 5 ps of setup margin, and an endpoint that repair leaves
  under 6 ps gets a delay buffer at its own pin. Only the nets on new cells
  lose their wires; an incremental global route and a detailed route
  among the kept wires route them, and a route that stops on DRT-1231 (a
  pin without an access point) runs again with that pin's net removed as
  well. At most two rounds repair; the next extraction measures each. The
  incremental global route may end over capacity, since at the top it
  stopped the repair with GRT-0232 (routing congestion too high) in
  runs/layout-pass-4.rst; the detailed route clears the overflow. A repair
  that stops for another reason keeps the routed database, so that the
  level is still finished and signed off. On the build of
  runs/layout-pass-5.rst hold met the trigger at every corner, and the
  stage kept the routed database without a repair; its repair and route
  have not yet run at the top.

RTL freeze
----------

The RTL is frozen from commit 70127dc, the change that the first idle-power
run asked for. From there an RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it names that
reason.

Changes since the freeze, each with the bench case that failed before it:

* The ingress closes on the ``bist_mode`` port's own edge and stays closed
  for four edges after it falls, because a header offered right after a
  one-cycle pulse was lost (``bist_offer``, part of the bist run).
* The flops behind ``hdr_ready``, ``verdict_valid`` and ``slowpath_valid``
  take the reset one edge ahead of the units, so no port transfers into
  logic in reset (``reset_ports``, end of the reset_mid run).
* The queue credit is kept in 16 bits and shown clamped in the verdict, so
  the count of posted buffers stays exact past -128 and 127
  (``credit_count``, end of the config_race run).
* Each queue bank keeps a copy of the barrier's opcode and payload, taken
  at issue, to shorten the path from the barrier register into the credit
  adder (timing, no change of behaviour).
* The ingress keeps its contents while it is closed, and a queue bank
  issues nothing while ``bist_mode`` or its sweep is 1, so that a header
  taken on the edge on which ``bist_mode`` rises is answered after the
  sweep (``bist_queue_op`` and ``bist_ring_full``, end of the bist run).

Figures measured by our own scripts
-----------------------------------

Utilization and channel widths, SLVT share (at most 32% of cells at each
level), idle standard-cell power against virus power (under 15% at SS and FF),
clock skew and insertion delay, flat timing across the hierarchy, scan chain
flush, the four-state reset simulation, IR at 1.25 times the virus load scaled
from the sign-off figures, and throughput at ``VBUF_DEPTH`` 12, 16 and 24 with
the workload and with random spread.
