Top clock tree, five trials
===========================

The top's tree stage was tried on one placed database (the floorplan with
the clock pins at the foot of the vertical channel), each trial judged at
the end of the stage with estimated parasitics. The register arrival figures
are at SS unless marked.

Stock tree builder
------------------

Given the whole clock network, the builder cloned the clock mux, buffered
the port net ahead of it with 15 delay buffers to balance the clones, and
hung the east root gate at a leaf of the register tree::

    111.66  111.66 ^ clk (in)
     17.16  ...    ^ delaybuf_171_clk/Y ... delaybuf_186_clk/Y
    151.03  611.40 ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

Registers sat at 750 to 830 ps, and the root gate's enable missed setup by
353 ps, because the gate itself was clocked at about 70 ps.

Root row at the clk pin
-----------------------

The mux, a BUFx24 root buffer and a BUFx24 that starts the register tree
were placed in one row at the clk pin, and the builder was given only the
register net and the clock gates' nets (``-clk_nets``). With the root gate in
that row too, its enable came from the east strip over 130 um with no
repeater::

    42.69 fF  534.78  203.50 1163.50 ^ u_east/_984_/Y (OR4x1_ASAP7_75t_L)
    -412.92   slack (VIOLATED)

The root gate now stays where placement put it, beside its enable logic,
and the root buffer drives a trunk to it and to the partitions' clock pins.

Shift hold
----------

Before hold repair, 2,286 scan inputs missed hold by up to 79 ps at FF (375
data inputs by up to 41 ps). The gated and free branches reach their flops
up to 100 ps apart, and the chains had been stitched by place before the
tree. Hold repair inserted 5,038 buffers and stopped::

    [ERROR RSZ-0060] Max buffer count reached.

The stage now reorders each top chain after the tree, leaf net by leaf net
with the latest arrival first, and removes buffers that served only the old
hops. Hold then closed with 2,376 buffers.

Trunk repeaters
---------------

The trunk reached each partition's clock pin over about 100 um with 347 ps
of slew, and the partition's timing view grows every arc with that slew
(592 ps from clk to scan_out, and scan_out[4] missed its 500 ps budget by
67 ps). With a repeater every 50 um the stage ended at -49 ps setup on
three endpoints (the partitions' init_done into u_control) and +8 ps hold,
with 566 hold buffers.

==================================  ==========  ===========  ============
Trial                               Setup SS    Hold FF      Hold buffers
==================================  ==========  ===========  ============
stock builder, before repair        -353 ps
root row with the root gate, before -413 ps
root gate by its logic              -67 ps      -60 ps       5,038, stopped
chains by clock arrival             -67 ps      +8 ps        2,376
trunk repeated every 50 um          -49 ps      +8 ps        566
==================================  ==========  ===========  ============

These trials used the partition views of the run before the M3 pin move,
and none was routed. The routed top is recorded separately.
