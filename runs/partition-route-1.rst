Partition to GDS, five sign-off runs
====================================

The partition went from detailed placement through the clock tree, global
and detailed route, fill and GDS with our own stages, and the full
``signoff run signoff/rdv_part.toml`` was run on each result. Runs 1 to 3
used the RTL before the ingress change that the idle-power run asked for.
Run 5 is the partition that the top was built with (commit 3a40ae5).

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
4      ingress holds with no traffic (RTL)   +4.9 ps   +5.4 ps   (pass)        (pass)        FAIL: clocks
5      tree slew target 60 ps, M3 pins       +9.9 ps   -0.9 ps   0.423%        0.290%        FAIL: slack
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

In run 4 the new RTL gave the tree builder other clusters, and leaf
buffers took their slew target from Liberty's limit::

    fail slew/func/TT: 99.247 ps (at most 60), hit_result[8]$_DFF_P_/CLK; 30 of 1045 pins over

Run 5 gave the builder a 60 ps slew target (clock slew then 49.0 ps at TT)
and moved the south pins from M5 to M3, because at the top two partition
pins under the denser M5 straps had no access point (DRT-0073). It missed
hold by 0.9 ps at the first scan input::

    fail hold/func/FF: -0.000897 ns (at least 0), scan_in[0] to u_ingress.entry[0][18]$_DFF_P_/SI

Every other check passed in runs 3 and 5, among them equivalence, LVS, DRC
(9,372 markers in 14 rules that stock blocks break too), gate simulation,
coverage (100% of lines and branches) and mutants (28 of 30, 18 of 20).
Run 5 was made with ``--record``, so runs/signoff.csv holds its figures.

Drop maps of run 5 are in pictures/rdv_part_ir_VDD.png and
pictures/rdv_part_ir_VSS.png (blue 0, red at the worst drop, 2.67 mV on
VDD at the tree's root in the top row of the third SRAM gap).

The 0.9 ps hold miss is left for an ECO on the routed database. Idle power,
flat timing and the drop at FF are recorded with the top.
