Top: first route on the new views, flat timing against the views
================================================================

This round builds both levels again on a new machine from the committed
files, times the top's first route flat and against the partition views
that top-route-8 introduced, and takes the top into its ECO stage. It also
shortens the top's first detailed route, aligns the ECO and final timers
with sign-off, and gives the top's own hand-off views the partition's
derated, slew-tabled input checks.

Flow changes
------------

* The top's first detailed route stops after its fourth pass
  (``first_route_iterations 3`` in the top's settings;
  ``-droute_end_iter`` counts from 0, so 3 gives passes 0 to 3). That
  route only feeds the ECO stage's extraction, and the ECO stage now
  routes the level again whenever the first route's marker report is not
  empty, even without repair. The partition keeps 64 passes, its report
  is empty, and its ECO stage still keeps its first route (commit
  a3010b8).
* The ECO and final stages read the extraction before the constraints,
  as sign-off does. The port budgets count from the register nearest the
  mean clock arrival, which without wires is another register (the
  slowpath_ready reference moved by 26 ps in top-route-7). On the
  partition's first route the ECO timer's setup went from 5.7 ps to
  5.5 ps, against sign-off's 5.24 ps; hold stayed at 4.8 ps, the stage
  still kept the first route, and every partition output (databases,
  netlist, GDS, LEF, the three views) came out bit for bit the same
  (commit f7be4e8).
* The top's views get derated input checks tabled over input slew, as the
  partition's do, from ``rdv_top_characterize.sdc`` (the functional
  clock and case analysis, the top's derates, every other port at zero
  delay). Tried on this build's first route with its extraction: 558
  checks tabled per corner, and each merged view read by sta without a
  warning. The final views of the top have not been written this way yet
  (commit 4d39090).

Partition
---------

Built from an empty build folder at 8 threads (detailed route 24 min,
2,595 markers after the first pass, none after the seventh). Its sign-off
run first stopped at DRC and LVS because ``make part-abstract`` does not
write the GDS, and at the record check on the new bist idle figure. With
the GDS made and ``--record``::

    SIGNOFF PASS rdv_part: 27 passed
    setup_slack_ns=0.00524 hold_slack_ns=0.004794 power_mw=23.448

These are the figures of its sign-off runs 8 and 9.

Top to the first route
----------------------

Floorplan to global route at 12 threads gave exactly the figures of
top-route-8 (tree -13.6/-41.2/+8.0 ps, global route -12.6/-17.1/-18.5 ps,
22,592 cells, no overflow). The first detailed route took 1 h 49 min::

    pass        0      1      2      3
    markers   9,217  1,549    934     26
    minutes     27     35     33     14

Its 26 markers lie in two places: the west strip at 5 to 16 um from the
edge, between y = 104 and 141 um, where the header inputs come in on M4
and the ingress cells are packed, and the east strip near x = 283 to
304 um, y = 53 to 96 um, at the queue SRAMs' pin edge. These are the
regions that keep the full route's last passes on one thread.

.. image:: pictures/rdv_top_route9_first_route.png

Flat timing against the views
-----------------------------

The first route was exported (netlist without physical cells, the kit's
extraction, the port-net renaming of the final stage applied first so
that all nets are annotated) and timed flat with the partition's sign-off
netlist and SPEF (scripts/flat_timing), and again with the same netlist
and SPEF against the partition views. Func mode::

                                   flat       views
    setup WNS at SS               -29.6       -28.0   hdr_valid into a clock-gate enable
    hold WNS at FF                -14.5       -14.5
    worst setup into a partition  +22.0       +23.5   u_part0 (input1898/A flat, hit_ready in the view)
    worst hold into a partition   +10.8       +10.3   u_part2 (input1899/A flat, miss_ready in the view)

In top-route-7 the old views read the partition inputs about 40 ps better
than flat timing at SS. With the derated, slew-tabled checks the two
agree within 1.5 ps at both corners. The worst slew at a partition input
pin is 216.7 ps at SS (u_part0/bist_mode), and none is over the views'
250 ps limit. Flat timing still reports FAIL
here, because the first route misses setup and hold before its ECO stage.

ECO stage
---------

Started on the first route at 00:25 (12 threads)::

    ECO: first route markers 26 (-1: no report)
    ECO: setup -28.0 ps at SS, hold -14.5 ps at FF, 62 slew and 0 capacitance misses,
         1 weak clock gates, 0 slow clock leaves, 10 early and 8 late clock leaves,
         12 ungated scan outputs before repair
    [INFO RSZ-0032] Inserted 490 hold buffers.
    ECO: setup -4.9 ps at SS and hold 15.0 ps at FF after the second hold repair
    ECO: 705 new or resized cells
    ECO: 47 drivers sized up or repeaters added on the global routes
    ECO: on the global routes, setup -67.9 ps at SS and hold -18.9 ps at FF

The remaining setup miss after repair is the flow mode's scan_out[9]
(-12.4 ps), which the sign-off modes do not time. The figure on the
global routes comes with EST-0026 warnings (routes missing to pins), so
it is not a reliable estimate. The stage's full detailed route was still
running when this record was written.

One-cycle bist_mode pulse
-------------------------

The bench's bist run now raises bist_mode for single cycles. Its comment
notes that hdr_ready is 1 in the cycle after such a pulse and for three
cycles before the sweep closes the ingress, against the interface
specification, so that run offers no header then. A run that does,
``test=bist_offer``, was simulated with the sign-off bench in a scratch
copy whose run list held only it::

    probe delay 0 hdr_ready 1 at cycle 295
    probe delay 0 taken 1 offered 1 at cycle 298
    ERROR cycle 6299 (6299.0 ns): drain timed out: 0 to send, 1 verdicts and 1 slow-path requests outstanding

The header is taken and then lost. In the same scratch run a header
offered four cycles after a pulse was lost as well, while those offered
two and three cycles after one got their verdicts. The run is kept in the bench, out of the
sign-off list, as a listed miss, and it is the reason for the next RTL
change. ``make bench-misses`` builds the bench on its own for such runs,
but its C++ build had not finished after 15 minutes here, so that target
has not been seen to run.

Not done
--------

* The top's ECO route, final stage, views and sign-off on the new views
  have not finished, so the README's top figures are still those of
  top-route-7 on the old views.
* Eight late clock leaves were bypassed again, which in top-route-7 left
  two registers at 70.2 ps of clock slew; the buffer beside moved
  registers is not written.
* The route hot spots above were found but not acted on.
