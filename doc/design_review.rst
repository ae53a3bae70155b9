Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the RTL was written. A second set of cases was
found later by reading the plan and the requirements. Every finding names the
test or run that covers it. Bench runs are the ``+test=`` runs of the top-level
testbench. ``make model`` runs the two Murphi models, and the cycle simulation
is ``make throughput``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Random distinct peers: header i+2 lands in header i's partition one time
       in four, its read meets i's write-back, waits in the only input
       register, and the in-order dispatcher stops every partition. About 0.92
       headers a cycle.
     - high
     - 4-entry request FIFO per partition, reads first, 2-entry write buffer,
       set conflict makes the write go first, same-peer forwarding.
     - pipeline model; cycle simulation at 12, 16, 24; bench ``workload``
   * - R2
     - Many peers on one queue: every hit reads bank 1 and writes two cycles
       later, so the third waits for the first. 0.5 headers a cycle.
     - high
     - Reads first, buffered write-back, same-queue forwarding. Distinct queues
       in one bank stay at one hit in two cycles, which the interface states.
     - bench ``hot_queue`` (both cases)
   * - R3
     - The ring was sized from the uncontended latency. At 12 slots a 3-cycle
       collision fills it, losing 287 cycles in 10,000 headers.
     - high
     - The delays above removed, a freed slot reused in the next cycle, the 1.0
       figure defined on the workload, random spread reported.
     - cycle simulation at 12, 16, 24; bench ``workload``
   * - R4
     - Hit H to queue 6 waits in a skid buffer while a queue write W to queue 6
       reaches the bank. H's write-back then overwrites W, or H reads W.
     - high
     - W is a barrier: applied through the bank's update path after every older
       slot is complete, nothing later dispatched until it is applied.
     - bench ``config_race``; pipeline model
   * - R5
     - Traffic drains, the root gates close, ``rst_n`` pulses with no traffic.
       Units behind the gates get no edge, so verdicts later leave out of order
       or never, and BIST never advances.
     - high
     - Every root-gate enable includes the reset, the sweep and ``bist_mode``.
       The RTL puts the synchronous reset inside every register enable.
     - bench ``reset_idle``; four-state reset simulation; BIST on the netlist
   * - R6
     - A short reset reaches the top two cycles before the partitions. The
       crossbar takes a pre-reset hit and completes a fresh slot with a stale
       verdict, and ``hdr_ready`` rises while partitions are still in reset.
     - medium
     - Reset stretched to 8 cycles and delivered through the same number of
       stages to every unit. ``hdr_ready`` waits for every sweep.
     - bench ``reset_mid`` (one-cycle pulse, header in the first ready cycle)
   * - R7
     - ``d = PSN - E mod 2^24`` is never negative, so PSN 990 against 1,000 was
       reported outside the window.
     - medium
     - d from 2^23 to 2^24-1 is behind the window and a duplicate.
     - message model; bench ``window`` (wrap, advances of 63 and 64)
   * - R8
     - West partitions sent hits and 128-bit misses east: 374 signals against
       437 tracks in the east half of the channel, before straps.
     - high
     - Header store in the west strip, partitions get only the fields they use
       and return misses as slot numbers. About 250 signals west, 120 east.
     - channel count in the plan (Floorplan); top global-route overflow
   * - R9
     - Firmware that waits for ``hdr_ready`` before taking the next slow-path
       request locks both streams once the ring fills.
     - medium
     - The interface requires that ``slowpath_ready`` never waits on
       ``hdr_ready`` or verdicts.
     - bench ``backpressure`` (slow path held low, then released)
   * - R10
     - 0.12 um2 a cell was assumed. At 0.096 the area gives a 122 um square,
       and the SRAM row with 14 um gaps needs 123 um.
     - medium
     - The SRAM row sets the width with 13 um gaps, the area sets the height,
       about 124 x 120 um.
     - floorplan script; CI floorplan check

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A packet that finds its queue with credit 0 is classified new and its
       PSN marked received. If the NIC drops it for lack of a buffer, the
       retry is a duplicate and the packet is lost.
     - high
     - Credit is signed. A new packet always commits and takes one credit, so
       a negative credit tells the NIC to hold the packet until buffers are
       posted. The NIC must never drop a new packet.
     - bench ``config_race`` (credit through zero, and at its end the
       ``credit_count`` case: a credit beyond the verdict field's -128 to
       127)
   * - C2
     - PSN 1 of a new peer misses while its install is in flight and firmware
       accepts it itself. Bit 0 of the installed window stays clear for good
       and every PSN past 64 is outside the window.
     - high
     - Firmware never completes a missed packet. After the install it sends
       the missed headers again on the header stream, or drops them
       unacknowledged.
     - message model; bench ``miss`` (install after miss, resubmission)
   * - C3
     - Firmware returns credit with an absolute queue write computed from an
       old verdict, and overwrites three updates made by packets ahead of it.
     - high
     - A credit-add opcode through the bank's update path. The absolute write
       is for idle queues only.
     - bench ``config_race`` (credit add between hits to the same queue)
   * - C4
     - A header names queue 6 while its peer's entry points to queue 5. The
       verdict would name queue 6 with queue 5's state, and queue 5 would be
       charged.
     - medium
     - The partition compares the header's queue ID with the entry's queue
       pointer. A mismatch is malformed and changes neither window nor queue.
     - bench ``config_race`` (queue mismatch)
   * - C5
     - ``bist_mode`` is 1 after reset with an install already waiting. The
       sweep ends long before BIST, ``hdr_ready`` rises, and the install is
       lost to the test pattern.
     - medium
     - ``hdr_ready`` stays low while ``bist_mode`` is 1. The sweep runs again
       when ``bist_mode`` falls, and ``hdr_ready`` waits for it.
     - bench ``bist`` (install held through BIST, early exit)
