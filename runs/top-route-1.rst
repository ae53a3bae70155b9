Top to global route, two passes
===============================

The top was built from the floorplan with the views of the partition's
sign-off run 5 and taken through placement, the clock tree and global
route. It has not reached detailed route, so there is no GDS and no
sign-off run at the top yet.

Pin access
----------

The first global routes of the top stopped in pin access::

    [ERROR DRT-0073] No access point for u_part2/bist_done (rdv_part).
    [ERROR DRT-0073] No access point for u_part2/hit_code[0] (rdv_part).

The south pins had been placed on M5 before the partition's grid, and
the denser M5 straps of run 3 were laid over two of them; they moved to M3.
The hit_code pins were on M4 tracks of the partition, but every partition
sat half an M4 pitch off the top's tracks (the north row at 122.04 um, the
south row mirrored at 2.16 um). The floorplan now puts the mirrored row at
3.51 um and the north row at 123.12 um, where rows and M4 tracks line up,
with an 11.88 um channel. Pin access then completed on all 3,077 pins.

Legalization
------------

* With the rows moved, a strip of five rows was left between each
  partition and the core's edge, and legalization after global placement
  could not fit five flops there (DPL-0036). The core now starts and ends
  at the partitions.
* repair_design on global routes legalizes its own repeaters, and failed on
  four of them (DPL-0036). They were not over a partition but below one,
  beside south pins, outside the core rows. Breaking no long wires
  (``-max_wire_length 1000``) did not change that, and ``-pre_placement``
  crashed. The stage now keeps the repeaters, brings them into the core,
  moves them off the partitions (40 to 44 um) and legalizes.

Figures
-------

==============================  ========  ========  =========  ========  ======
Stage                           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Cells
==============================  ========  ========  =========  ========  ======
detailed placement              -55.7     -375      -44.1                18,801
clock tree                      -2.0      -2        +8.0                 20,614
global route, before repair     -503      -15,687              0
==============================  ========  ========  =========  ========  ======

The tree stage inserted 801 hold buffers. Global route had no overflow
(21% of the resources used on M2 to M7, 376,388 um of wire). Before repair
on the routes, 276 endpoints missed setup, the worst the slow-path outputs
on the north edge::

    0* | ... | -503.281 | -15687.1 | -28697.7 | 276 | slowpath_data[119]

Those pins stood above the north-west partition, and the north partitions
now reach the core's top edge, so their routes had to pass over the
partition on M7 or around it. The same held for scan and BIST pins below the
south partitions, beside which repair had put its repeaters.

Second pass: pins beside the strips
-----------------------------------

The slow-path pins now stand above the west strip only, and the scan and
BIST pins at the foot of the vertical channel with the clocks. The run was
stopped before detailed route, to land on a finished stage.

==============================  ========  ========  =========  ========  ======
Stage                           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Cells
==============================  ========  ========  =========  ========  ======
detailed placement              -5.1      -26       -46.2
clock tree                      -20.6     -24       +8.0                 
global route, before repair     -42.1     -986                 0
global route, setup repaired    -40.4     -68
==============================  ========  ========  =========  ========  ======

The tree stage inserted 507 hold buffers, global route used 17.5% of the
resources with no overflow (317,622 um of wire), and 21 of repair's
repeaters were moved off the partitions. The two endpoints left are the
partition scan chains' outputs in func mode::

    final | 4 | 84 | 6 | 0 | 17 | +0.0% | -40.407 | -5107.7 | -67.6 | 2 | scan_out[5]

Each goes from a partition's last chain flop through its timing view
(about 520 ps from the clock pin at SS) to a port with the 500 ps budget
that the specification gives every other port of the core clock.

Not done: hold repair on the routes, detailed route, GDS, the top's
sign-off run, flat timing on final views and the drop at the top.
