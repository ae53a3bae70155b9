Placement 1: both levels at 1.0 GHz
===================================

Both levels were rebuilt from empty build folders through synthesis,
floorplan, power grid, scan swap and stitch, global placement, and timing
repair at SS and FF, with the flow of commit 8774b82 and a ring depth of 12.
Timing is the flow's own, with ideal clocks, estimated wires, scan flops,
clock gates, 5% OCV and 30 ps setup uncertainty.

Partition
---------

.. code-block:: text

   setup WNS slow        5.3 ps
   setup TNS slow        0.0 ps
   setup WNS fast      239.1 ps
   hold WNS fast        -7.5 ps
   cells                6780
   flavour R            4891  72.1%
   flavour L            1889  27.9%
   Design area 6649 um^2 53% utilization.

The worst paths all start at ``u_lookup.s3_zero[1]`` in the classify stage and
end in the write buffer or back in the classify register, the one-cycle loop
of the plan, closed in LVT. The hold misses at FF are the SRAMs' 50 ps hold on
``wd_in`` and are left to the repair after the clock tree. No SLVT cell is
used. The floorplan check passes: 52.5% at floorplan, SRAMs R0 in a row at
the north edge with 13 um pin gaps, pins on their sides, two chains of 522
and 523 flops.

.. image:: pictures/rdv_part_place.png

Top
---

The first top runs left repair buffers over the partitions, where there are
no rows, and detailed placement then searched the whole die for each of them:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 3703 sites horizontally, +/- 740 rows vertically.

One such run had not finished after 20 minutes. The flow now legalizes right
after global placement and after repair, moving logic out of the blocks and
channels before the chains are stitched. With that the top places legally:

.. code-block:: text

   setup WNS slow       -5.1 ps
   setup TNS slow      -13.0 ps
   setup WNS fast      245.3 ps
   hold WNS fast         1.7 ps
   cells               18894
   flavour R           10395  55.0%
   flavour L            8499  45.0%

The worst paths are inside ``u_east/g_bank[3]``, from ``update_code`` into the
bank's write buffer, 5 ps short, within the 50 ps allowed at this stage. The
channels are 11.99 and 11.88 um wide and hold no logic. Four chains of 1,156
and 1,157 flops.

.. image:: pictures/rdv_top_place.png

========================  ===============  ===============
Top                       Before           After
========================  ===============  ===============
Setup WNS at SS           +0.2 ps          -5.1 ps
Placement                 not legal        legal
Cells                     21,414           18,894
========================  ===============  ===============

What was not checked
--------------------

* Clock tree, hold repair, routing and every check of the sign-off run.
* The partition views that the top reads are written from the placed
  database, so the top's timing across the partition pins is an estimate.
* The ``[[crossing]]`` entries, which need the final netlist.
