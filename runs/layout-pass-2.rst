layout-pass-2: the header taken on the bist_mode edge, and the top laid out on the current RTL
==============================================================================================

The second half of the layout pass of runs/layout-pass-1.rst. Two faults of
the top's RTL around BIST were mended first, so that the top is laid out,
signed off and checked once on RTL that has every change of the pass: the
stream ports' early reset, the 16-bit credit, the banks' barrier copy, and
now the header taken on the edge on which ``bist_mode`` rises. RTL of commit
c27b135, flow of commit 19835c9. The top was built at 8 threads to the clock
tree and global route, 10 for the first route and 12 from the ECO stage on;
the partition at 8.

Tests before and after
----------------------

Two bench cases were added at the end of the bist run, each from its own
reset. ``test_bist_queue_op`` offers a credit add of 9, or a queue write
(sequence 1,500, credit -20), in the cycle in which ``bist_mode`` rises,
once with nothing waiting and once behind a verdict held at the port, with
``bist_mode`` high for 3 and for 40 cycles. It checks the operation's
verdict after the sweep and a hit on the queue after it.
``test_bist_ring_full`` fills the ring and the verdict buffer with 14
verdicts held by ``verdict_ready`` at 0, offers a header on the edge, and
raises ``verdict_ready`` 50 or 400 cycles after ``bist_mode`` falls; it
checks the 14 verdicts, then the miss of the header taken on the edge with
its slow-path request, then the later headers. On the RTL of commit
63ea10a (Verilator, the sign-off options)::

    ERROR cycle 25241 (25241.0 ns): credit add of 9 taken as bist_mode rises, bist_mode high for 3 cycles: not answered within 6000 cycles, 0 to send, 3 verdicts and 0 slow-path requests outstanding
    ERROR cycle 60436 (60435.5 ns): packet 15 (...): expected handle 4000038b queue 753 miss, seen handle 4000038c queue 753 config-done msn 0 credit 0 (header taken as bist_mode rises behind a full verdict ring, bist_mode high for 3 cycles, verdict_ready 50 cycles after it falls)
    BENCH FAIL: 10 errors in test bist

Six queue-operation variants were never answered, and the four ring
variants skipped the header. On commit c27b135 the bist run passes
(961 verdicts, 797 slow-path requests, 25,105 cycles) and so do the other
eleven runs. Every queue operation in the cases starts from a queue at 0
and 0, so the operation's own verdict cannot tell the cleared table from
the old one; only the hit after it can.

The bench's model now clears its tables on the first edge that samples
``bist_mode`` at 1 and keeps the verdicts and slow-path requests that wait
at the ports, which may leave during BIST. The specification said the
same of the ports but not of BIST; the Modes section now says both, and
that the header taken on the edge is the one exception to the in-flight
rule.

Flow changes
------------

Three stages stopped on the top in this pass. Each change was run on the
partition too, whose stages gave identical files (LEF, the three timing
views, final netlist and GDS by MD5) after every one of them.

* Global route: repair_design's own legalization stops it part-way on a
  repeater over a partition (DPL-0036). The error is no longer caught and
  ignored; the stray repeaters are moved off and legalized, and repair
  runs again, up to five rounds. A scratch run on layout-pass-1's
  clock-tree database stopped once and completed in the second round, with
  one slew miss of 2.0 ps left (from 122). On this pass's database it
  completed in the first round (commit 862b99f).
* Global route: setup repair sized two vertical-channel scan repeaters to
  BUFx12f over their rows' end caps, and the placement check failed
  (DPL-0033). Resized firm cells are legalized with the rest and made firm
  again, as in the clock-tree and ECO stages (commit 26ab3ed).
* ECO: one of three slow clock leaves drove a single register, and the
  split step stopped on an empty half. Such a leaf is reported and left
  (commit c770aaa). The ECO route session's sizing then moved a firm scan
  repeater onto a neighbour (DPL-0033); sized firm cells are legalized
  there too (commit 19835c9), and the route session ran again on the first
  session's database.

Partition
---------

The partition's files are those of runs/layout-pass-1.rst, bit for bit.
Sign-off ran again on commit 862b99f::

    SIGNOFF PASS rdv_part: 27 passed

with setup +5.2 ps at SS, hold +4.8 ps at FF, 29.27 mW at SS and 30.22 mW
at FF, and drop 0.46% (VDD) and 0.44% (VSS) at FF, as before.

Top
---

The top was synthesized again on commit c27b135 (19,433 cells, 4,904
flops, 122 clock gates at 12 slots), then floorplanned, placed and built
through every stage.

.. image:: pictures/rdv_top_pass2_final.png

===============================  ==============  ===========
Stage (flow's timer)             setup at SS     hold at FF
===============================  ==============  ===========
global placement                 -300.2 ps       -56.9 ps
placement repair                 +0.1 ps         -56.9 ps
detailed placement               +2.6 ps         -56.9 ps
clock tree                       -48.7 ps        -7.5 ps
global route, before repair      -138.7 ps       -49.0 ps
global route, after repair       -16.9 ps        +8.0 ps
global route, stage report       -133.3 ps       -1.7 ps
ECO, extracted first route       -74.6 ps        -1.1 ps
ECO, after repair                -42.9 ps        +15.0 ps
ECO route session, its GR        -56.2 ps        -2.7 ps
ECO route session, after sizing  -24.4 ps        -2.7 ps
final                            -15.3 ps        +8.5 ps
===============================  ==============  ===========

The flow mode leaves scan_mode free, so its worst list holds scan-out
paths that no sign-off mode has (scan_out[2] after the global route
repair, scan_out[9] at the final stage). After the tree the worst path is
the dispatcher's slot mode register into a cloned verdict-ring clock gate
(-48.7 ps), then hdr_valid into the ingress clock gate and bist_mode into
the skid buffer. The global route stage's own report reads -133.3 ps on
head_header[84] into req_peer[94]: the net from the west strip's header
register to the header store and the dispatcher (15 loads, about 70 um of
span) reads 99 fF and 1,746 ps of slew on the global routes after the
last incremental route, where repair had read -16.9 ps just before. Its
route was not examined further; the first route and the ECO stage's
extraction do not show it.

The first route (one pass, as the flow intends) ended with 12,378 markers.
The ECO stage added 593 and then 5 hold buffers, 17 repeaters and 206
resized cells. Its route session routed every net again in 1 h 9 min at
12 threads (12,198, 2,633 and 1,911 markers after the first three passes,
0 at the end). The final stage reads -15.3 ps (the verdict buffer's
output register verdict_data[51], then bist_mode into the ingress skid's
valid register and into ingress_open) and +8.5 ps of hold.

Top sign-off
------------

``signoff run signoff/rdv_top.toml -j 12 --record`` and the FF run::

    SIGNOFF FAIL rdv_top (not signed off): 26 passed; failed: slack; open: clocks, electrical

===========================  =====================================================
Item                         this pass
===========================  =====================================================
setup at SS                  -18.1 ps func (bist_mode into u_ingress.u_skid.skid_valid), -15.3 ps bist (verdict_data[51])
setup at SS, shift           +879.8 ps
hold                         +15.8 ps SS, +12.6 ps TT, +8.5 ps FF
clock slew at TT             66.8 ps, 9 of 4,904 pins (u_control.bist_mode_q)
port skew                    82.9 ps SS, 65.1 ps TT, 53.5 ps FF (bank 1 write buffer)
data slew                    41 pins at SS, worst req_way[6] SI 909.3 ps
power, virus window          145.4 mW SS, 150.1 mW FF
drop, VDD and VSS            1.58% and 1.45% SS, 1.09% and 0.97% FF
DRC, LVS, routing            pass
===========================  =====================================================

The hold rows of signoff/pending were removed, since hold is met at every
corner. No ECO was run for the remaining misses.

Own checks (``make checks``): scan flush, reset X, VT share, idle power
(14.8% SS, 11.0% FF), IR scale (2.54% at 1.25x, SS) and the clock report
pass; flat timing fails (setup -44.0 ps at SS in func, -33.1 ps in bist).
