Calmwater-RDV interface
=======================

Calmwater-RDV takes one 128-bit header a cycle from the receive path of an
800 Gb/s port, looks up the sender in a 4,096-peer table, classifies the packet
sequence number (PSN) against the sender's receive window, updates the window
and the receive queue's state, and returns one 64-bit verdict for every header,
in arrival order. Headers whose peer is not in the table are also sent to
firmware as slow-path requests. Configuration travels in band on the header
stream, so the block has no register interface of its own.

Everything on this page is seen at the ports of ``rdv_top``. The partition
ports at the end are for integration of the hardened partitions and for their
own testbench checks.

Clocking and streams
--------------------

All functional ports are synchronous to the rising edge of ``clk`` (1.0 GHz).
``scan_clk`` (100 MHz) is used only in scan shift. The three streams use the
usual valid/ready handshake: a beat transfers in a cycle in which both
``valid`` and ``ready`` are 1. Once ``valid`` is 1 it stays 1 and the data stays
unchanged until the transfer. ``ready`` may rise and fall at any time.

Every stream port is registered on both sides of the block boundary (a 2-entry
skid buffer), so ``hdr_ready``, ``verdict_valid``, ``verdict_data``,
``slowpath_valid`` and ``slowpath_data`` come straight from flip-flops.

Top-level ports
---------------

=====================  ====  ======  ===========================================
Port                   Dir   Width   Description
=====================  ====  ======  ===========================================
``clk``                in    1       core clock, 1.0 GHz
``scan_clk``           in    1       scan shift clock, 100 MHz, asynchronous
``rst_n``              in    1       asynchronous reset, active low
``hdr_valid``          in    1       header stream valid
``hdr_ready``          out   1       header stream ready
``hdr_data``           in    128     header or configuration packet
``verdict_valid``      out   1       verdict stream valid
``verdict_ready``      in    1       verdict stream ready
``verdict_data``       out   64      verdict
``slowpath_valid``     out   1       slow-path stream valid
``slowpath_ready``     in    1       slow-path stream ready
``slowpath_data``      out   128     slow-path request
``scan_mode``          in    1       1 selects ``scan_clk`` as the core clock
``scan_en``            in    1       scan shift enable, clock-gate test enable
``scan_in``            in    12      scan chain inputs
``scan_out``           out   12      scan chain outputs
``bist_mode``          in    1       memory BIST request
``bist_done``          out   1       every BIST engine has finished
``bist_fail``          out   1       some engine saw a read mismatch
=====================  ====  ======  ===========================================

Modes
~~~~~

========  ===========  =========  ===========  ============
Mode      scan_mode    scan_en    bist_mode    clock
========  ===========  =========  ===========  ============
func      0            0          0            ``clk``
shift     1            1          0            ``scan_clk``
bist      0            0          1            ``clk``
========  ===========  =========  ===========  ============

``scan_mode``, ``scan_en`` and ``bist_mode`` are static in functional use.
``bist_mode`` may change only while ``rst_n`` is low or while no header is in
flight (every accepted header has its verdict, taken or not). A header taken
on the edge on which ``bist_mode`` rises is the one exception, since it is
answered only after the sweep that follows BIST (Memory BIST). Verdicts and
slow-path requests that wait at the ports are delivered unchanged whenever
their readies return, during BIST too. ``scan_mode`` changes only while ``clk`` and
``scan_clk`` are both stopped, and a reset follows before functional use,
because the clock mux has no glitch protection.

Header format
-------------

The type field selects the format. Fields are given as bit ranges of
``hdr_data``.

======================  =========  ============================================
Field                   Bits       Data header (type 0)
======================  =========  ============================================
type                    [127:126]  0 data, 1 configuration, 2 and 3 malformed
peer ID                 [125:98]   sender
queue ID                [97:88]    receive queue named by the sender
PSN                     [87:64]    packet sequence number
path                    [63:56]    path of the packet, passed to firmware only
handle                  [55:24]    packet handle, returned in the verdict
reserved                [23:0]     ignored
======================  =========  ============================================

A configuration packet (type 1) uses the same positions:

======================  =========  ============================================
Field                   Bits       Configuration packet (type 1)
======================  =========  ============================================
peer ID                 [125:98]   peer of the entry (set and tag)
queue ID                [97:88]    queue pointer of the entry, or the queue
PSN                     [87:64]    expected PSN of a new entry
opcode                  [63:60]    see below
reserved                [59:58]    ignored
way                     [57:56]    way of the entry
handle                  [55:24]    packet handle, returned in the verdict
reserved                [23:19]    ignored
message sequence        [18:8]     queue write only
credit                  [7:0]      queue write: value, two's complement
                                   (-128 to 127); credit add: amount,
                                   unsigned (0 to 255)
======================  =========  ============================================

======  ==================  ===================================================
Opcode  Name                Effect
======  ==================  ===================================================
0       peer install        writes entry (set, way): valid, tag, expected PSN,
                            empty bitmap, queue pointer
1       peer invalidate     clears entry (set, way)
2       queue write         sets the queue's message sequence and credit
3       queue credit add    adds the amount to the queue's credit
4-15    (none)              malformed
======  ==================  ===================================================

The set of a peer is peer ID [7:0] and its tag is peer ID [27:8]. The partition
that holds a peer is the XOR fold of the peer ID in 2-bit groups:
``partition = peer[1:0] ^ peer[3:2] ^ ... ^ peer[27:26]``. Firmware must install
a peer only into a way of its own set; the block takes the set from the peer
ID, so there is no other choice.

Verdict format
--------------

===================  =======  =================================================
Field                Bits     Description
===================  =======  =================================================
handle               [63:32]  handle of the header
queue ID             [31:22]  queue ID of the header
code                 [21:19]  verdict code
message sequence     [18:8]   queue's message sequence after this packet
credit               [7:0]    queue's credit after this packet, two's complement,
                              -128 or 127 where the credit lies beyond them
===================  =======  =================================================

=====  ==================  ====================================================
Code   Name                Meaning
=====  ==================  ====================================================
0      new                 first arrival; the packet is committed
1      duplicate           already received, or behind the window
2      outside window      too far ahead of the window; no state changed
3      miss                peer not in the table; sent to the slow path
4      configuration done  configuration packet applied or accepted
5      malformed           type 2 or 3, unknown opcode, or queue mismatch
6, 7   (none)              never sent
=====  ==================  ====================================================

For type 2 and 3 headers, which have no format, the handle and queue ID are
taken from bits [55:24] and [97:88], as in a data header.

Message sequence and credit are those of the queue named in the verdict for
codes new, duplicate, outside window, and for configuration done of a queue
write or credit add. They are 0 for miss, malformed and peer configuration.

Slow-path request format
------------------------

=====================  =========  =============================================
Field                  Bits       Description
=====================  =========  =============================================
header                 [127:24]   bits [127:24] of the missed header
valid ways             [23:20]    valid bits of the four ways of the peer's
                                  set, bit 20 + w for way w
partition              [19:18]    partition that holds the peer's set
reserved               [17:0]     0
=====================  =========  =============================================

The valid-way mask helps firmware choose a free way. It holds the set's valid
bits as left by the packets accepted before the miss. An install or
invalidate accepted after the miss is not shown, although it may already be
applied when firmware reads the request.

Queue state
-----------

Each of the 1,024 receive queues has a message sequence (11 bits, counting
modulo 2,048) and a credit (16 bits, two's complement, from -32,768 to
32,767). The credit is the number of posted receive buffers not yet taken,
and it is kept exact over that range. The verdict's 8-bit credit field shows
the credit where it lies from -128 to 127, -128 where it is lower and 127
where it is higher, so its sign is always right. The queue of a header is
bank ``queue[1:0]``, entry ``queue[9:2]``.

====================  ============================  ==========================
Event                 Message sequence              Credit
====================  ============================  ==========================
new packet            +1                            -1, holding at -32,768
duplicate, outside    unchanged                     unchanged
queue write           value                         value (-128 to 127)
queue credit add      unchanged                     + amount, holding at 32,767
reset                 0                             0
====================  ============================  ==========================

A verdict of new commits the packet, whatever the credit. A credit below zero
after a new packet means that the packet has no receive buffer yet. The NIC
must hold such a packet until firmware posts buffers with a credit add, and
must never drop it, because its PSN is already marked as received and a retry
would be a duplicate.

Peer entries and classification
-------------------------------

An entry holds a valid bit, the 20-bit tag, the expected PSN ``E`` (the oldest
PSN not yet received), a 64-bit receive bitmap ``B`` and the 10-bit queue
pointer. Bit ``i`` of ``B`` is set when PSN ``E + i`` has been received. Bit 0
is always clear, because the window advances as soon as ``E`` arrives.

For a data header that finds its entry, with ``d = (PSN - E) mod 2^24``:

=========================  ==============  ====================================
d                          Verdict         Entry update
=========================  ==============  ====================================
0                          new             ``E`` moves past the run of received
                                           PSNs, by ``n = 1 + t``, where ``t``
                                           is the number of consecutive ones in
                                           ``B`` from bit 1; ``B`` shifts right
                                           by ``n``
1 to 63, bit d clear       new             bit d of ``B`` is set
1 to 63, bit d set         duplicate       none
64 to 2^23 - 1             outside window  none
2^23 to 2^24 - 1           duplicate       none (behind the window)
=========================  ==============  ====================================

A header whose queue ID differs from the entry's queue pointer is malformed.
It changes neither the entry nor any queue. A header whose set has no valid
way with its tag is a miss. If two valid ways of one set hold the same tag, the
lower-numbered way is used; firmware must not install a tag twice.

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

* Verdicts leave in the order in which their headers were accepted, exactly
  one for each accepted header and configuration packet.
* Headers of one peer are classified in arrival order, and each sees every
  entry update of the ones before it.
* Headers of different peers in one set use different entries and do not
  affect each other, whatever the timing.
* A peer install or invalidate takes effect between the headers that arrived
  before it and those that arrived after it, for every header of its set. It is
  acknowledged with configuration done when it is dispatched.
* Hits of one peer reach their queue in arrival order. Hits of different peers
  to one queue are applied in the order in which the queue's bank serves them,
  which is free. The message sequence and credit in each verdict follow that
  order, so every new packet of a queue gets a distinct message sequence, but
  not necessarily in arrival order across peers.
* A queue write or credit add is a barrier. It is applied after every hit of
  an earlier header and before every hit of a later one. No header after it is
  dispatched until it has been applied.
* Slow-path requests of one partition leave in arrival order. Requests of
  different partitions are merged round robin, so their order is free.
* A miss's verdict is completed when its slow-path request is queued inside
  the block, so it can leave before the request is taken.

A queue write replaces the whole queue state. Firmware must use it only on a
queue that no header in flight names, for example to open a new queue. To
return buffers to a live queue, firmware uses a credit add, which is exact
under any traffic.

Firmware rules
--------------

* ``slowpath_ready`` must never wait on ``hdr_ready`` or on a verdict. A full
  slow path stops the partitions, then the verdict ring, then ``hdr_ready``,
  and firmware that waits for ``hdr_ready`` before taking a slow-path request
  locks both streams.
* ``verdict_ready`` must never wait on ``hdr_ready`` or on a packet not yet
  sent on the header stream, a credit add included. A receive DMA that holds
  packets with a credit below zero and stops taking verdicts when its store
  is full locks both streams, because the credit add that would free it
  waits behind the verdict ring.
* Firmware never completes a missed packet itself. After installing the peer
  it sends each missed header again on the header stream, as a data header,
  and acts on that verdict; or it drops the packet without acknowledgement so
  that the sender retries. Otherwise a PSN taken by firmware while the install
  is in flight stays clear in the bitmap and stops the window.
* Queue writes only on idle queues; credit adds on live ones.
* A peer is installed once, at the connection's initial PSN. A second install
  of a live peer clears its bitmap, so a PSN received between the two installs
  would be new again. Later misses of an installed peer are resubmitted after
  the install has been acknowledged.
* No packet, a held resubmission included, may lag the sender's next PSN by
  2^23 or more. Within that bound an old PSN is always a duplicate, because
  ``d`` from 2^23 to 2^24 - 1 lies behind the window.

Reset
-----

``rst_n`` is the only reset, and the ``scan_clk`` domain holds no state of its
own. The block synchronizes ``rst_n`` to ``clk``, stretches it to at least 8
cycles and delivers it to every unit on the same edge. ``rst_n`` must be low
across at least one rising edge of ``clk``. A shorter pulse may be ignored, and
a reset is never taken in part.

Edges are counted from edge 0, the first rising edge of ``clk`` that samples
``rst_n`` low. The units' reset lines fall after edge 3, and the units clear on
edge 4. The flops that drive ``hdr_ready``, ``verdict_valid`` and
``slowpath_valid`` take the reset one edge earlier and clear on edge 3, so all
three are 0 from edge 3 on and no port transfers on edge 4 or later. Release is
counted in the same way from the first edge that samples ``rst_n`` high: the
reset lines rise after edge 3, once they have been low for at least 8 cycles,
and the units run from edge 4.

A reset of the ``clk`` domain:

* drops every header, verdict and slow-path request in flight, without a
  verdict;
* clears ``verdict_valid`` and ``slowpath_valid`` and holds ``hdr_ready`` low;
* clears every peer entry (an initialization sweep writes every table word
  invalid) and sets every queue to message sequence 0 and credit 0;
* returns the BIST engines to idle.

``hdr_ready`` is 0 from edge 3 of a reset and from the first edge that samples
``bist_mode`` at 1, until the initialization sweep that follows has written
every word of the partitions' tables and of the queue banks (256 cycles). The
first header can
be sent in the first cycle in which ``hdr_ready`` is 1. No port accepts a
transfer while the logic behind it is in reset.

A miss's verdict can leave before its slow-path request, and a reset drops
that request, so firmware never learns of the miss. The NIC drops the missed
packets that it holds when the block is reset, without acknowledgement, so
that their senders retry.

Memory BIST
-----------

With ``bist_mode`` at 1 after reset, each partition runs March C- over its
four way SRAMs and the top runs it over the four queue banks, all at once.
``bist_done`` rises when every engine has finished and ``bist_fail`` is then 1
if any read differed from the expected value. Both stay until ``bist_mode``
falls, and both fall on edge 4, counting as edge 0 the first edge that
samples ``bist_mode`` at 0. When ``bist_mode`` falls, at whatever point the
test has reached, the initialization sweep runs again, so the tables hold no
test pattern. Like the sweep after reset, it leaves every peer entry invalid
and every queue at message sequence 0 and credit 0, and ``hdr_ready`` rises
only when it has ended.

``hdr_ready`` comes from a flop, so it is still 1 in the cycle in which
``bist_mode`` rises and falls on the first edge that samples ``bist_mode`` at 1.
A header taken on that edge is answered after the sweep that follows BIST,
against the cleared tables.

Throughput and latency
----------------------

The block accepts one header a cycle (1.0 Gpps at 1.0 GHz) on this workload:
distinct installed peers, each header to the next partition in turn, each
header's queue in the next bank in turn, no configuration, and
``verdict_ready`` and ``slowpath_ready`` held at 1. With peers spread at
random the rate is lower, and the cycle simulation reports it.

Two cases are limited by the single-port memories:

* Headers of distinct peers that all hash to one partition: one new packet in
  two cycles, because each needs a read and a write of the way SRAMs.
  Duplicates and packets outside the window need no write and run at one a
  cycle, as do headers of one peer through forwarding.
* Hits to distinct queues that all fall in one bank: one hit in two cycles,
  since each needs a read and a write of the bank. Hits to one queue run at
  one a cycle through forwarding.

Latency is counted in clock edges from the edge on which the header transfers
to the edge on which its verdict transfers. With no contention and
``verdict_ready`` at 1 it is 11 cycles, against the limit of 12.

Partition ports
---------------

The hardened partition ``rdv_part`` has one clock port and a synchronous
active-low reset from the top's reset pipeline.

==================  ====  =====  ==============================================
Port                Dir   Width  Description
==================  ====  =====  ==============================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low
``scan_en``         in    1      scan shift enable, clock-gate test enable
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
``bist_mode``       in    1      memory BIST request
``bist_done``       out   1      March C- finished
``bist_fail``       out   1      read mismatch seen
``init_done``       out   1      initialization sweep finished
``req_valid``       in    1      request valid
``req_ready``       out   1      request FIFO has room
``req_kind``        in    2      0 lookup, 1 install, 2 invalidate
``req_way``         in    2      way of an install or invalidate
``req_peer``        in    28     peer ID
``req_psn``         in    24     PSN, or expected PSN of an install
``req_queue``       in    10     queue ID, or queue pointer of an install
``req_slot``        in    5      verdict slot of a lookup
``hit_valid``       out   1      hit valid
``hit_ready``       in    1      hit ready
``hit_slot``        out   5      verdict slot
``hit_code``        out   2      0 new, 1 duplicate, 2 outside window,
                                 3 malformed
``hit_queue``       out   10     queue ID
``miss_valid``      out   1      miss valid
``miss_ready``      in    1      miss ready
``miss_slot``       out   5      verdict slot
``miss_ways``       out   4      valid ways of the set
==================  ====  =====  ==============================================

Installs and
invalidates produce no hit or miss. ``req_ready`` is 0 while the partition is
in reset, while ``bist_mode`` is 1 and until its sweep has ended.
