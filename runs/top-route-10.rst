Top: ECO route and sign-off on the new views
=============================================

This round takes the top of top-route-9 (both levels built from the flow
of commit f7be4e8, the partition's derated, slew-tabled views) through its
ECO route, final stage, hand-off views and sign-off. It also changes the
top RTL for the one-cycle bist_mode pulse that top-route-9 found, and
tries an in-session second detailed route as a way to shorten the ECO
route.

ECO stage
---------

The stage ran again from the cached first route at 12 threads (the
earlier run had been stopped during pass 6). Its repair gave the same
figures as in top-route-9 (705 new or resized cells, 490 hold buffers,
setup -4.9 ps at SS and hold +15.0 ps at FF on its own timer). The full
detailed route took 2 h 48 min::

    pass        0      1      2      3      4      5      6
    markers   9,126  1,614    971     78     17     17      0
    minutes     29     40     27     22     13      5     31

The final stage, GDS and the top's hand-off views followed in 8 minutes.
The three merged top views (slow, typical, fast) carry 558 derated input
checks each and load in sta without a warning. The final stage's own timer
(flow mode) read -83.9 ps, on u_east/barrier_payload[6] into scan_out[2],
a path that only the flow mode times (the sign-off modes hold scan_mode
by case analysis). The next path in that list is a functional one,
u_east/barrier_payload[13] into the verdict buffer (-35.9 ps).

.. image:: pictures/rdv_top_route10_final.png

Sign-off
--------

``signoff run signoff/rdv_top.toml -j 12 --record`` on this build::

    SIGNOFF FAIL rdv_top (not signed off): 26 passed; failed: slack, clocks; open: electrical
    fail setup/func/SS: -0.052033 ns, req_peer[101]$_DFF_P_/QN to u_part3/req_peer[17]; 26 of 9980 endpoints miss, by 0.3534 ns in all
    fail hold/func/FF: -0.001255 ns, u_east/g_bank[3].u_bank/buffer_state[3][7]$_DFF_P_/QN to u_east/u_crossbar/g_skid[1].u_skid.out_data[10]$_DFF_P_/SI
    fail port_skew/func/SS/clk: 0.065228 ns (at most 0.05), u_east/g_bank[1].u_bank/buffer_state[2][10]$_DFF_P_/CLK at 0.593, mean 0.5278
    fail slew/func/TT: 83.391 ps (at most 60), u_east/g_bank[1].u_bank/buffer_state[1][10]$_DFF_P_/CLK; 6 of 4627 pins over
    fail slew/func/SS: 13 pins over; worst wire4224/A 0.4183 ns (at most 0.32)

The run failed, not stayed open, because hold and port skew had no
pending row. Both now have one, and the rows of setup, clock slew and data
slew carry this build's figures.

======================================  ==================  ==================
Item                                    top-route-7         this build
======================================  ==================  ==================
setup, SS (func and bist)               -19.0 ps, 12 ends   -52.0 ps, 26 ends
hold, FF                                +2.7 ps             -1.3 ps, 1 end
port skew, SS                           46.7 ps             65.2 ps, 2 regs
clock slew, TT                          70.2 ps, 2 pins     83.4 ps, 6 pins
data slew over 320 ps, SS               2 pins              13 pins
static drop (worst rail, SS)            1.13%               1.13%
power (virus, SS)                       116.17 mW           116.27 mW
routing, LVS, DRC, parasitics           pass                pass
======================================  ==================  ==================

The partition views now read the partition's inputs about as flat timing
does (top-route-9), so part of the setup figure is what the old views hid.
The misses themselves come from three steps of the ECO stage:

* The worst path runs through route_repeater_29, a BUFx12f that the
  stage's step on global routes put halfway along a 178 um net whose far
  pin (wire4224/A) read 316.3 ps there. After the route the repeater
  drives 41 fF to wire4224 with 227.5 ps of delay, and wire4224/A reads
  418.3 ps of slew at SS, the worst slew pin. That step guards hold and
  not setup, and it trusts the global routes' estimate of a net's length.
* The next paths start at u_east/barrier_payload[13], an SDFHx1 whose QN
  drives every verdict slot's result (345 ps of slew at SS). Its clock pin
  and those of barrier_payload[6] to [18] read over 60 ps behind their
  ICGx1, which the stage's leaf split leaves alone because the driver is
  not a buffer.
  Correction, from this build's final netlist: the gate (clone_1_u_east__986_)
  is an ICGx3 there. It was the one weak clock gate that the ECO stage
  counted (output slew over 70 ps at SS) and sized up; the stage's "not
  split" lines are printed before that step. The clock slew of these
  registers after the route was not read out of the sign-off reports,
  which list only the pins over the limit (six bank registers at TT).
* The late-leaf step moved 16 bank registers off the clock-net repeaters
  onto their leaf buffers' nets, as in top-route-7, and read 19 to 23 ps
  of clock slew there on the first route's wires. Routed, those branches
  read up to 83.4 ps at TT, and two port registers arrive 65.2 ps after
  the mean at SS.

Hold misses by 1.3 ps on one scan hop, which the stage read at +15.0 ps
before its full global and detailed route.

Own checks
----------

``make checks`` on this build's final netlists and sign-off parasitics::

    SCAN FLUSH PASS, RESET X PASS, CLOCK REPORT PASS, VT SHARE PASS, IR SCALE PASS
    own checks failed: flat-timing idle-power

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS   Into setup    Out setup    Into hold     Out hold
    func   SS          -51.3     -454.4       18.5        0.0        -51.3         41.3         56.6         50.1
    func   FF          194.7        0.0       -4.2      -22.0        249.4        442.4         27.2         -4.2

    corner level         cells   idle mW  virus mW   ratio  result
    slow   top           23274     1.300     7.981   16.3%
    slow   partitions    33372     0.838     6.097   13.7%
    slow   total         56646     2.138    14.078   15.2%  FAIL
    fast   total         56646     2.524    21.984   11.5%  PASS

Most of the top's idle power at SS is its clock network. Summed by
instance name over the idle activity (sta's instance power, the same
inputs as the check)::

    instances                        count   idle uW
    wire* (repair's repeaters)         732     379.2   the largest are clock-net repeaters (wire4430, BUFx24, 20.3 uW)
    clkbuf* (tree buffers)             667     299.7
    u_east/*                        10,918     223.7
    u_slow_path/*                    2,586      98.4
    u_header_store/*                 3,236      74.0
    max_length* (clock repeaters)        9      50.4
    clockdelay* (tree and ECO delays)  111      45.7
    clkload* (tree dummy loads)        281      21.7
    clock root and register buffers      2      24.7
    hold* (hold buffers)             1,741       3.6

No such breakdown was kept for top-route-7, so which of these grew is not
known.

Flat timing's worst setup load, u_part3/hold2287/A, lies on the path from
req_peer[101] that sign-off reads at -52.0 ps through the views (-51.3 ps
flat). The worst flat hold, -4.2 ps, is at a partition output into
u_east/u_crossbar/_1134_/A2, which the views read no worse than the
sign-off's -1.3 ps. Idle power at SS went from 14.3% (top-route-7) to
15.2%, over the 15% limit; the top's own cells read 16.3%. Leakage is
0.588 mW of the 2.138 mW idle at SS. Where the added idle power sits has
not been traced. Drop at 1.25 times the virus load: 1.70% VSS and 1.46% VDD
at SS, 1.24% and 1.17% at FF, against 3%. The FF runs of both levels
passed power and drop (top 0.69% VDD, 0.76% VSS at FF).

In-session second detailed route
--------------------------------

The ECO route is a full route because a detailed route in a new session
routes every net again over any wires left in place. A second
``detailed_route`` in the same session as the first was tried on the
partition at 3 threads, to see whether it routes only what repair changed:
global route, full detailed route (61 min, no marker left), extraction,
hold repair with a 30 ps margin (1,774 new cells) inside an incremental
global route, then the second detailed route. That second route read the
design afresh, ran pin access and track assignment on every net, and its
first pass reached 10% after 2 min 0 s against 1 min 26 s in the first
route, so it was stopping nothing and was stopped. The ECO route stays a
full route.

The same probe confirmed that extraction removes the detailed router's
patches from the database: the partition's first route holds 14,232 patch
shapes on 6,104 nets, and the same database written after
``extract_parasitics`` holds none. This is why the ECO stage copies an
unchanged routed database rather than writing it again.

One-cycle bist_mode pulse: RTL change
-------------------------------------

The bench run ``bist_offer`` of top-route-9 (a header offered right after
a one-cycle bist_mode pulse) lost its header. Two things let it in:

* ``hdr_ready`` comes from the ingress skid buffer's ready flop, which the
  ingress enable only resets one edge after the enable falls. The enable
  is itself registered from the port, so ``hdr_ready`` stayed 1 in the
  cycle after the pulse, and the header taken on that edge was cleared by
  the same reset.
* The enable reopened on the next edge, because the partitions'
  ``init_done`` falls three edges after the port is sampled and the
  registered status one edge later. ``hdr_ready`` was 1 again for three
  cycles before the sweeps' status closed the ingress.

The change (top RTL only, the partition is untouched): the ``bist_mode``
port drops the skid buffer's ready flop on its own edge through a new
``in_close`` input of ``rdv_skid`` (tied to 0 on the other skid buffers),
and a 3-bit count keeps the ingress closed for four edges after the port
falls. The bist run now ends with the ``bist_offer`` case, since the bench
is held to twelve runs. Through the sign-off bench (16 of 16 items)::

    both halves     PASS  bench  16 of 16 items passed
    count only      fail run/test=bist: hdr_ready was 1 in 1 of the 256 cycles after a one-cycle bist_mode pulse
                    drain timed out: 0 to send, 1 verdicts and 1 slow-path requests outstanding
    in_close only   fail run/test=bist: hdr_ready was 1 in 3 of the 256 cycles after a one-cycle bist_mode pulse

``make bench-misses``, which built that run apart from the sign-off bench
and was never seen to finish its build, is removed, as no listed bench miss
remains. The four-state reset simulation on the RTL still passes. Synthesis gives
18,120 cells against 18,074 (three more flops). The top has been placed,
clocked and routed globally with it (below), but not routed in detail.

Top with the RTL change
-----------------------

The changed top was built in a separate checkout with its own build
folder, from synthesis (the partition's cached build is unchanged),
placement at 2 threads and the tree and global route at 3, beside the ECO
route above:

==================  ========  ========  =========  ========  ============
Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Cells
==================  ========  ========  =========  ========  ============
placement           +2.3      0         -56.1                19,396
clock tree          -15.2     -31       -6.4                 21,254
global route        -34.5     -88       +5.5       0         22,159
==================  ========  ========  =========  ========  ============

Against the cached top (placement +4.2 / -56.7, tree -13.6 / -41.2 / +8.0,
global route -12.6 / -17.1 / -18.5 at 12 threads), the global route's
worst path is again hdr_valid into the ingress skid buffer's clock-gate
enable (_2111_/ENA), -34.5 ps against -12.6 ps. The skid's state enable
now has one more input (in_close), and the thread counts differ, so the
two builds are not comparable path by path. Its first detailed route
stops after pass 0 (first_route_iterations 0 in the top's settings: that
route only feeds the ECO stage's extraction, which routes the level again
from the start). At 3 threads that pass took 1 h 26 min and left 9,794
markers (9,217 after pass 0 of the cached top's first route at 12
threads, 27 min). Its ECO stage was started after it at 12 threads.

The partition's gate simulation under the changed top RTL and bench
(``signoff run signoff/rdv_part.toml --only gatesim``) passes, 24 of 24
items, on the partition's unchanged final netlist.

Not done
--------

* The top with the RTL change has not been through its ECO stage, final
  stage or sign-off.
* The three ECO-stage steps named above are not changed yet: a setup
  check on the repeaters of the step on global routes, a split or a
  stronger gate for the barrier payload's ICGx1 leaf, and a buffer beside
  the registers that the late-leaf step moves.
* The idle-power rise and the flat hold miss at the crossbar are not
  traced yet.
