Partition to GDS, first three sign-off runs
============================================

The partition went from detailed placement through the clock tree, global
and detailed route, fill and GDS with our own stages, and the full
``signoff run signoff/rdv_part.toml`` was run on each result. These runs
used the RTL before the ingress change of the idle-power work, so their
figures are not the final ones.

Clock tree
----------

The first tree used the stock builder with the root gate left as the
wrapper's ICGx1 and a 20 ps hold margin. The root gate drove the whole tree
with 160 ps of slew at SS, registers sat between 365 and 505 ps, and hold
repair added 3,684 buffers for 1,786 endpoints::

    u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   10.31 fF  158.39  86.00 ps
    [INFO RSZ-0046] Found 1786 endpoints with hold violations.

Sizing the root gate to ICGx4 in the tree stage brought the arrival spread
at SS to 357 to 422 ps. Moving the SRAM clock pins onto the register tree
made them later than the flops and cost more hold buffers, so the partition
keeps the SRAMs on the builder's own macro tree. With the hold margin at
8 ps, hold repair needed 1,525 buffers and the partition grew from 6,780 to
8,644 cells.

Sign-off runs
-------------

=====  ====================================  ========  ========  ============  ============  =================
Run    Change                                Setup SS  Hold FF   Drop VDD      Drop VSS      Verdict
=====  ====================================  ========  ========  ============  ============  =================
1      first routed database                 +11.5 ps  +3.7 ps   0.685%        0.845%        FAIL: ir, record
2      clock buffers padded by 8 sites       +9.2 ps   (pass)    0.630%        0.809%        FAIL: ir, clocks
3      M5 straps at 2.7 um, no padding       -2.3 ps   +0.3 ps   0.314%        0.379%        FAIL: slack, record
=====  ====================================  ========  ========  ============  ============  =================

The partition's share of the drop budget is 0.6%. In run 1 the drop was
below 2 mV everywhere but in the top row between the second and third
SRAM, where the tree's root and delay buffers stand::

    fail drop/VDD: 0.6846 % (at most 0.6), 4.31 mV at delaybuf_1_clk (62.154, 106.65)
    fail drop/VSS: 0.84476 % (at most 0.6), 5.32 mV at delaybuf_2_clk (62.154, 106.38)

Each M2 rail reaches the M5 straps through a stack of three single-cut
vias, and the currents in the voltage file showed the rails there carrying
about 21 uA over 4 um to the nearest stack. Spreading the clock buffers
(run 2) moved the drop only a little and stretched leaf nets past the
60 ps clock slew limit at TT::

    fail slew/func/TT: 84.136 ps (at most 60), u_lookup.s3_psn[9]$_DFF_P_/CLK; 15 of 1045 pins over

Run 3 removed the padding and halved the M5 strap pitch to 2.7 um, which
doubles the via stacks on every rail. The drop fell to 0.38% on VSS, and
clocks passed again (47.6 ps worst slew). The added straps took routing
from the lookup path and left one endpoint 2.3 ps short at SS::

    fail setup/func/SS: -0.00227 ns (at least 0), u_lookup.s3_zero[1]$_DFF_P_/QN to u_issue.wb_head_word[46]$_DFF_P_/D

Every other check passed in run 3, among them equivalence, LVS, DRC
(9,372 markers in 14 rules that stock blocks break too), gate simulation,
coverage (100% of lines and branches) and mutants. ``record`` fails until
runs/signoff.csv holds a row for the level.

Drop maps of run 3 are in pictures/rdv_part_ir_VDD.png and
pictures/rdv_part_ir_VSS.png (blue 0, red at the worst drop).

Not checked here: the drop at FF, idle power and flat timing, which wait
for the final RTL and the routed top.
