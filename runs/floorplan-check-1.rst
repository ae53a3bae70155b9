Floorplan check 1: keep-outs before legalization
================================================

The first CI run held the partition's globally placed database to the
floorplan and scan targets and failed:

.. code-block:: text

   pass: utilization at floorplan 52.5% (target 52% +-2)
   pass: outline 121.1 x 108.0 um, aspect 0.89 (limits 0.8 1.25)
   FAIL: 168 cells inside a keep-out _05985_ _05987_ _06261_ place1635 place1662
   pass: 2 chains traced from scan_in to scan_out
   pass: chain lengths 522 523
   check_floorplan: 1 failed

Global placement treats the SRAM halos and channel blockages as soft, so
cells sit in them until legalization. The check is right to fail there. CI
now takes the partition through repair and detailed placement (two more
minutes) and checks that database, which passes with 0 cells in a keep-out.

The check was also run on a copy of the placed database with way 0's SRAM
turned to R180. It reported the orientation, the row position, a negative pin
gap and 92 cells in the halo, and exited non-zero.
