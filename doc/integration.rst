Calmwater-RDV integration notes
===============================

Calmwater-RDV is one hard block per 800 Gb/s port. The NIC carries two. Each
copy is delivered as the top-level layout ``rdv_top`` with the four partitions
``rdv_part`` already placed inside it, so chip integration sees one block with
the ports listed in the Calmwater-RDV interface document.

Connections
-----------

* The header stream comes from the receive parser on the west edge and the
  verdict stream goes to the receive DMA on the east edge. Both have an outside
  budget of 450 ps (header) and 400 ps (verdict) of the 1.0 ns cycle, in both
  directions of the handshake.
* The slow-path stream leaves on the north edge, above the west strip, with
  500 ps outside, because the firmware queues are far away.
* ``clk``, ``scan_clk`` and ``rst_n`` enter on the south edge at the foot of the
  vertical channel between the partitions, next to the scan pins. The clock
  root stands there, so the chip's clock should arrive at that pin. The BIST
  pins are on the south edge at the foot of the west strip.
* Every port is driven and loaded as by a ``BUFx2_ASAP7_75t_R`` with 5 fF.

Firmware and neighbours
-----------------------

* ``slowpath_ready`` must never wait on ``hdr_ready`` or on a verdict, or the
  two streams can lock once the verdict ring fills.
* ``verdict_ready`` must never wait on ``hdr_ready`` or on a packet not yet
  sent on the header stream, a credit add included, for the same reason.
* A verdict of new commits the packet even with a credit below zero. The DMA
  must hold such a packet until buffers are posted and must never drop it.
* Missed packets are not completed by firmware. After installing the peer it
  sends the missed headers again on the header stream.
* Buffers are returned to a live queue with a credit add. A queue write is for
  queues that no header in flight names.
* ``bist_mode`` changes only in reset or with no header in flight, apart
  from a header taken on the edge on which it rises. ``hdr_ready`` falls on the first edge that samples ``bist_mode`` at 1 and
  stays low through BIST and the sweep that follows it. A header taken on
  that edge is answered after the sweep.

Power
-----

The block is fed from bumps on one 50 um grid over its whole outline, first
site at 25 um in x and y from the lower left corner, with VDD and VSS on
alternate sites in both directions, landing on M9. That gives 6 by 5 sites,
15 VDD and 15 VSS, with VDD at the first. M8 and
M9 inside the outline are the block's power mesh. The IR-drop limit is 3% on
each rail at 1.25 times the power-virus load, shared as 0.6% inside the
partitions and 1.8% at the top. The SRAM views carry no power, so the IR
figures use 4.0 mW per 256x128 and 2.2 mW per 256x64 and are estimates.

Test
----

* Scan: 12 chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, shifted by
  ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` at 1. Chains 0 to 3
  are the top's own and chains 4 + 2p and 5 + 2p pass through partition p.
  The chains invert, because the ASAP7 scan flops have only QN.
  Every ``scan_out`` pin is 0 whenever ``scan_mode`` is 0.
* ``scan_mode`` changes only while ``clk`` and ``scan_clk`` are both stopped,
  and a reset follows before functional use. The clock mux is an AND-OR gate
  without glitch protection, and the sign-off crossing waiver for
  ``scan_mode`` rests on this rule.
* Memory BIST: hold ``bist_mode`` at 1 after reset and wait for ``bist_done``.
  ``bist_fail`` is valid while ``bist_done`` is 1.

Views
-----

``make views`` writes the hand-off views of both levels into build/views/:

===================================  =======================================================
File                                 Content
===================================  =======================================================
``rdv_top.gds``                      the block, with the partitions' layout merged in
``rdv_part.gds``                     the partition alone
``rdv_top.lef``                      abstract of the block, supply pins on M9
``rdv_part.lef``                     abstract of the partition, supply pins on M6
``*_slow.lib`` and so on             timing models at SS, TT and FF, one corner a session
``rdv_top.v``, ``rdv_part.v``        final netlists, the partition a black box at the top
``rdv_top.spef``, ``rdv_part.spef``  extracted parasitics (one rule set serves every corner)
``*_func.sdc`` and so on             each mode's constraints as resolved on the layout
===================================  =======================================================

The timing models leave the input driver out, so the chip's own drivers
apply. The SRAM views are typical only, so paths through them are estimates,
and SRAM power is the figure stated under Power.

The timing models of both levels carry each input's setup and hold as a
table over the input edge (0 and 250 ps), measured with the level's 5%
on-chip variation derate, and give each input a max_transition of 250 ps.
write_timing_model alone writes one value at 0 ps of slew without the
derate, so the flow measures the checks again on the routed layout and
merges them into the model (flow/common/characterize.tcl and
view_checks.py).

The block's Liberty views (``rdv_top_*.lib``) and its abstract SDC are
functional only, with ``scan_mode`` and ``scan_en`` at 0. Scan shift at chip level is timed from the
netlist, the SPEF and the shift SDC.
