Top: ECO stage and sign-off of the rebuilt top
==============================================

The rebuilt top of runs/top-route-3.rst stood at detailed route, with
setup -57.6 ps on its flow's extraction (a functional path into
scan_out[2]), hold -12.0 ps, 134 slew misses and seven clock pins at
61.4 ps at TT. This round ran its ECO stage, final stage and GDS, and the
sign-off command on it, in the flow of commit 6f26202.

ECO stage changes
-----------------

* Scan-out gates. Every register of the top lies in the west or east
  strip, and the scan pins at the foot of the vertical channel, so each of
  the top's own chains ends on a strip register 125 um or more from its
  pin, with a partition in between where repair can place no repeater. In
  functional mode that register's QN reached scan_out[2] 57.6 ps late. The
  stage now puts an AND with scan_mode (AND2x2, sized to AND2x4 by repair)
  beside each of the four pins' output buffers, which holds them at 0
  outside test, as the RTL's tie does.
* Leaf clock splits. A leaf clock net whose register pins read over 60 ps
  at SS (never below TT) gets a second buffer of its driver's size on the
  same input, for the half of its registers farther from the driver. SRAM
  clock pins are left out: the partition's widest reads 63.5 ps at SS while
  its registers stay under 45 ps, and its routed database is kept.
* Firm cells that repair sized up are legalized with the new cells. The
  first attempt stopped at check_placement::

      [WARNING DPL-0004] Placed in rows check failed (2).
       channel_repeater_scan_out_9_2
       channel_repeater_scan_out_9_3
      [ERROR DPL-0033] detailed placement checks failed.

  Both were BUFx4f channel repeaters from the floorplan, made BUFx12f by
  repair; the eighth lane of the vertical channel then reached past the
  row's end over its end cap.

The stage's own lines::

    ECO: setup -57.6 ps at SS, hold -12.0 ps at FF, 134 slew and 0 capacitance
    misses, 0 weak clock gates, 2 slow clock leaves, 4 ungated scan outputs before repair
    ECO: clock net net4436 split, 5 of 11 registers to wire4440_split
    ECO: clock net clknet_1_0__leaf_u_east\/g_bank\[0\].u_bank\/_1031_ split, 8 of 17 registers to ...
    [INFO RSZ-0034] Found 106 slew violations.
    [INFO RSZ-0039] Resized 41 instances.
    [INFO RSZ-0038] Inserted 39 buffers in 71 nets.
    [WARNING RSZ-0075] makeBufferedNet failed for driver input3927/Y
        final |  0 |  38 |  0 |  0 |  3 | +0.0% | -110.681 | -110.7 | -453.0 |  5 | scan_out[0]
    [INFO RSZ-0032] Inserted 125 hold buffers.
    ECO: 228 new or resized cells
    ECO: 5 resized firm cells legalized
    wire5944 moved off a partition by 48.456 um
    [INFO DRT-0267] cpu time = 11:34:14, elapsed time = 01:41:48, memory = 12502.84 (MB)

The route ended with no violations. The flow SDC leaves scan_mode free, so
the flow's timer sees a path from the scan_mode port through the new gates
to scan_out (-110.7 ps against the two 500 ps budgets) that no sign-off
mode has, since each holds scan_mode by case analysis. Setup repair spent
its effort there (the RSZ-0075 lines are scan_mode's input buffer).

Sign-off run
------------

``signoff run signoff/rdv_top.toml -j 8`` on the final database::

    SIGNOFF FAIL rdv_top (not signed off): 25 passed; failed: slack, levels, record;
    open: clocks, electrical

    fail setup/func/SS: -0.053876 ns (at least 0), slowpath_ready to u_slow_path/_3643_/ENA;
         8 of 9980 endpoints miss
    fail hold/func/FF: -0.002419 ns (at least 0), head_part[1]$_DFF_P_/QN to req_valid[1]$_DFFE_PP_/D;
         1 of 9979 endpoints miss
    fail port_skew/func/SS/clk: 0.075816 ns (at most 0.05),
         u_east/g_bank[0].u_bank/buffer_state[1][2]$_DFF_P_/CLK at 0.6276, mean 0.5517; 3 of 440 port registers over
    fail slew/func/TT: 62.893 ps (at most 60), u_east/barrier_payload[10]$_DFF_P_/CLK; 6 of 4627 pins over
    fail slew/func/SS: 63 pins over; worst u_east/u_crossbar/_1077_/A2 0.6336 ns (at most 0.32)
    fail rdv_part: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 22.31, recorded as 116.68 (within 2.33)

Placement, routing, DRC, LVS, equivalence, crossings, grid, IR, power,
gate simulation, coverage and mutants pass.

The levels check failed because this round's ECO edits reran the
partition's final stage, which wrote an identical database but a GDS with
a new date in its header; no sign-off run had read that file. With the
partition unjudged, its power did not count at the top (0 mW for each
rdv_part instance in power/instances.tsv), hence the record miss on
power. The partition's sign-off run was then repeated on its current GDS,
and the top's run after it (below).

Second run
----------

The partition's sign-off run on its current GDS (run 9, same database as
run 8)::

    SIGNOFF PASS rdv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Then the top's run again, with ``--record``, since its power and wire
length had moved past the record's 2% (the wire length by 7.9%, from the
ECO stage's new buffers and reroute)::

    SIGNOFF OPEN rdv_top (not signed off): 26 passed; open: slack, clocks, electrical
    note: each rdv_part counts with the 23.45 mW of its own run
    drop/VDD: 0.92778 % (at most 1.8), 5.84 mV at u_east/g_bank[2].u_bank/u_sram/u_ram
    drop/VSS: 1.1319 % (at most 1.8), 7.13 mV at u_part3

Power at SS is 116.1 mW with the partitions. Slack, clocks and electrical
read as in the first run, and each of their misses stands in
signoff/pending.

Own checks
----------

``make checks`` targets on the final netlists and parasitics of partition
run 9 and the top's run above::

    scan-flush       SCAN FLUSH PASS        (14 chains; the tracer now passes the scan-out gates)
    reset-x-netlist  RESET X PASS: no control output unknown after reset
    vt-share         VT SHARE PASS          (rdv_top 21,533 cells, 0% SLVT; rdv_part 8,343, 0%)
    clock-report     CLOCK REPORT PASS      (top flops 481.6 to 641.7 ps at SS, partition clock pins 175.6 to 227.8 ps)
    flat-timing      FLAT TIMING FAIL: 12 problems
    idle-power       IDLE POWER PASS        (14.4% of virus power at SS, 10.6% at FF)
    throughput       1.000 on the workload at 12, 16 and 24; 0.996, 1.000, 1.000 with random spread

Flat timing::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS   Into setup    Out setup    Into hold     Out hold
    func   SS         -109.2     -372.8       18.5        0.0       -109.2         40.5         28.1         57.5
    func   FF          206.1        0.0       -2.4       -2.4        245.0        219.1          2.2         20.9

The worst flat path runs from req_peer[43] in the west strip through an
INVx2 (_1771_, 308 ps of slew) and about 150 um of wire over u_part0 into
u_part1, where it ends at s1_follows: the data-slew miss above, seen as
timing. Hold into the partitions now reads +2.2 ps (-5.0 ps on the earlier
build), with the flow's 20 ps of hold uncertainty on those paths.

Diagnosis of the misses
-----------------------

* Setup, slowpath_ready into the slow path's clock-gate enable: the port's
  budget counts from the mean register arrival (593 ps at SS on that
  path's reference), the gate's clock arrives at 434 ps, and four hold
  buffers that the ECO stage's hold repair added on the port's shared net
  (hold5980, hold5981, hold5984 and u_slow_path/hold5982, about 100 ps)
  stand on the gate's path too. Before the stage the path met setup.
* Hold, head_part[1] to req_valid[1]: +8.1 ps on the repair's extraction,
  -2.4 ps after the full route again, on the flow's extraction and at
  sign-off alike.
* Port skew: three of bank 0's buffer_state[1][*] registers sit two
  repeaters (max_length4390, wire4389) behind their leaf buffer, 76 ps
  after the mean. The flow's own port-register estimate of the previous
  round did not count these registers as port registers.
* Clock slew: the six pins hang on clone_1_u_east/_986_, an ICGx1 that the
  placement stage's setup repair cloned (it runs without
  -skip_gate_cloning). Its nets are named clonenet_1_u_east/_490_ and
  clonenet_1_u_east/gated_clk; the flow's SPEF reader takes the '/' as a
  hierarchy divider and finds no such nets (STA-1650, 250 lines in the
  final stage's log), so the ECO stage saw no slew on them and did not size
  the gate.
* Data slew: the worst nets run from INVx2 drivers in the west strip to the
  far partitions (req_peer[54], req_peer[101], req_psn[38]) and inside the
  east strip's crossbar. Repair buffers them on their straight route, over
  a partition, and the stage then moves those repeaters to the nearest
  row, leaving the long wire where it was.

Next steps
----------

* Flow SDC: no path from scan_mode to the scan outputs in the flow mode,
  since every sign-off mode holds scan_mode constant.
* Placement-stage setup repair without gate cloning, as in the later
  stages, or names without '/' for cloned cells and nets.
* Hold repair in the ECO stage on the branch to the register that needs
  it, not on a port's shared net; setup checked again after hold repair.
* Drivers of long nets over the partitions sized up, or their repeaters
  kept on routes through the channels, in place of moving them off.
* The GDS stream written without a date, so that an unchanged database
  gives an unchanged GDS and the partition's run stays valid.
