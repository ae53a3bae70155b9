Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold is at FF. Before the clock tree they come from the flow's own timer
with ideal clocks, after it from the flow's timer with the built tree, and
for sign-off runs from the sign-off command. Overflow is the global
router's, DRC the detailed router's markers.

=================  =====  ====================  ========  ========  =========  ========  ===  ========================  =====================
Run                Level  Stage                 WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area                      Record
=================  =====  ====================  ========  ========  =========  ========  ===  ========================  =====================
synthesis-1        part   synthesis                                                           6,545 cells               synthesis-1.rst
synthesis-1        top    synthesis                                                           19,371 cells at 16 slots  synthesis-1.rst
synthesis-1        top    synthesis                                                           18,073 cells at 12 slots  synthesis-1.rst
floorplan-1        part   global placement                                                    52.5% utilization         floorplan-check-1.rst
placement-1        part   detailed placement    +5.3      0         -7.5                      6,780 cells, 52.8%        placement-1.rst
placement-1        top    repair, not legal     +0.2      0         +0.9                      21,414 cells              placement-1.rst
placement-1        top    detailed placement    -5.1      -13       +1.7                      18,894 cells              placement-1.rst
partition-route-1  part   sign-off run 1        +11.5     0         +3.7       0         0    8,644 cells, 54.3%        partition-route-1.rst
partition-route-1  part   sign-off run 2        +9.2      0         met        0         0    drop 0.81%                partition-route-1.rst
partition-route-1  part   sign-off run 3        -2.3      -2        +0.3       0         0    drop 0.38%                partition-route-1.rst
partition-route-1  part   sign-off run 4        +4.9      0         +5.4       0         0    clock slew 99 ps          partition-route-1.rst
partition-route-1  part   sign-off run 5        +9.9      0         -0.9       0         0    8,564 cells, drop 0.42%   partition-route-1.rst
top-cts-1          top    tree, stock           -353                                          before repair             top-cts-1.rst
top-cts-1          top    tree, root row        -67       -207      -60                       5,038 hold buffers        top-cts-1.rst
top-cts-1          top    tree, chains ordered  -67       -207      +8.0                      2,376 hold buffers        top-cts-1.rst
top-cts-1          top    tree, trunk repeated  -49       -95       +8.0                      566 hold buffers          top-cts-1.rst
top-route-1        top    detailed placement    -55.7     -375      -44.1                     18,801 cells              top-route-1.rst
top-route-1        top    clock tree            -2.0      -2        +8.0                      20,614 cells              top-route-1.rst
top-route-1        top    global route          -503      -15,687              0              before repair             top-route-1.rst
top-route-1        top    placed, pins moved    -5.1      -26       -46.2                                               top-route-1.rst
top-route-1        top    clock tree            -20.6     -24       +8.0                      507 hold buffers          top-route-1.rst
top-route-1        top    global route, repair  -40.4     -68                  0              scan_out in func          top-route-1.rst
partition-eco-1    part   sign-off run 6, ECO   +9.1      0         +5.1       0         0    8,594 cells, PASS         partition-eco-1.rst
top-route-2        top    first route, final    -36.4     -379      -19.0                0    flow's extraction         top-route-2.rst
top-route-2        top    1st route, sign-off   -64.8               -20.4                0    port skew 162 ps          top-route-2.rst
top-route-2        top    repeaters, placed     +3.8      0         -45.2                                               top-route-2.rst
top-route-2        top    repeaters, tree       -1.4      -2        +8.0                      232 hold buffers          top-route-2.rst
top-route-2        top    repeaters, global rt  +0.4      0         +7.8       0                                        top-route-2.rst
top-route-2        top    second route, final   -20.7     -84       -38.9                0    flow's extraction         top-route-2.rst
top-route-2        top    2nd route, sign-off   -33.2     -117      -11.9                0    20,981 cells, 83.0%       top-route-2.rst
top-route-2        top    2nd route, ECO        -9.8      -26       +5.9                 0    flow's extraction         top-route-2.rst
top-route-2        top    ECO, sign-off         -55.1               +6.4                 0    21,158 cells, 83.0%       top-route-2.rst
partition-clock-1  part   tree, chains slimmed  +0.5      0         +8.0                      979 hold buffers          partition-clock-1.rst
partition-clock-1  part   sign-off run 7        +2.2      0         +5.1       0         0    patches lost, 95 ps clk   partition-clock-1.rst
partition-clock-1  part   tree, wires repeated  +0.1      0         +8.0                      1,026 hold buffers        partition-clock-1.rst
partition-clock-1  part   sign-off run 8        +5.2      0         +4.8       0         0    8,343 cells, 54.2%        partition-clock-1.rst
top-route-3        top    tree, margin 15 ps    -23.6               +15.0                     1,364 hold buffers        top-route-3.rst
top-route-3        top    tree, 30 um clk wire                                                191 clock repeaters       top-route-3.rst
top-route-3        top    tree, gates cloned    -100      -693      +8.0                      root gate cloned          top-route-3.rst
top-route-3        top    tree, balanced        -41.7     -284      +7.9                      912 hold buffers          top-route-3.rst
top-route-3        top    global route, repair  -43.8     -45       +8.1       0              21,363 cells              top-route-3.rst
top-route-3        top    detailed route        -57.6     -316      -12.0                0    flow's extraction         top-route-3.rst
top-route-4        top    ECO, final            -113.7    -615      -2.4                 0    flow, scan_mode path      top-route-4.rst
top-route-4        top    ECO, sign-off         -53.9     -169      -2.4       0         0    21,533 cells, 83.1%       top-route-4.rst
clean-build-1      part   clean checkout, GDS                                                 same files as run 8       clean-build-1.rst
clean-build-1      top    clean checkout, ECO                                                 same files as cached      clean-build-1.rst
partition-run-9    part   sign-off run 9        +5.2      0         +4.8       0         0    8,343 cells, 54.2%        top-route-4.rst
top-route-5        part   sign-off, clean       +5.2      0         +4.8       0         0    same figures as run 9     top-route-5.rst
top-route-5        top    detailed placement    +3.6      0                                   clock nets kept           top-route-5.rst
top-route-5        top    clock tree            -41.7     -154      +7.9                      21,032 cells              top-route-5.rst
top-route-5        top    global route, repair  -6.5      -9        +8.0       0              21,355 cells              top-route-5.rst
top-route-5        top    detailed route                                                 0    2 h 31 min, 12 threads    top-route-5.rst
top-route-5        top    ECO repair, no route  -20.5     -25       +15.0                     808 hold buffers          top-route-5.rst
top-route-5        top    ECO, 12 gates         -34.2     -71       +15.0                     flow mode, scan_out[9]    top-route-5.rst
top-route-5        top    ECO route, final      -50.3     -118      +2.6                 0    flow, scan_out[2] path    top-route-5.rst
top-route-5        top    ECO, sign-off         -39.2     -91       +2.6                 0    1 open net, FAIL          top-route-5.rst
top-route-6        part   sign-off, ECO kept    +5.2      0         +4.8       0         0    same figures as run 9     top-route-6.rst
top-route-6        top    ECO repair, no route  -46.2     -113      +15.0                     678 hold buffers          top-route-6.rst
top-route-6        top    ECO, global routes    -62.0               +3.6                      7 drivers sized           top-route-6.rst
top-route-6        top    ECO route, final      -18.2     -44       -5.1                 0    2 h 19 min, 12 threads    top-route-6.rst
top-route-6        top    ECO, sign-off         -14.7     -28       -5.1       0         0    no open net, FAIL         top-route-6.rst
top-route-7        part   sign-off, new bench   +5.2      0         +4.8       0         0    same figures as run 9     top-route-7.rst
top-route-7        top    ECO, 30 ps late cut   -52.4               -85.6                     stopped before repair     top-route-7.rst
top-route-7        top    ECO repair, no route  -34.7               +14.0                     678 hold buffers          top-route-7.rst
top-route-7        top    ECO, global routes    -62.7               +8.7       2              47 drivers and repeaters  top-route-7.rst
top-route-7        top    ECO route, final      -31.8     -127      +2.7                 0    2 h 47 min, 12 threads    top-route-7.rst
top-route-7        top    ECO, sign-off         -19.0     -97       +2.7       0         0    3,533.9 um2, FAIL         top-route-7.rst
top-route-8        part   sign-off, rebuilt     +5.2      0         +4.8       0         0    same figures as run 9     top-route-8.rst
top-route-8        top    detailed placement    +4.2      0         -56.7                     19,593 cells, new views   top-route-8.rst
top-route-8        top    clock tree            -13.6     -41       +8.0                      21,695 cells              top-route-8.rst
top-route-8        top    global route, repair  -12.6     -17       -18.5      0              22,592 cells              top-route-8.rst
top-route-9        part   sign-off, rebuilt     +5.2      0         +4.8       0         0    PASS, same figures        top-route-9.rst
top-route-9        top    global route, repair  -12.6     -17       -18.5      0              same as top-route-8       top-route-9.rst
top-route-9        top    1st route, 4 passes   -28.0               -14.5                26   flat -29.6 / -14.5        top-route-9.rst
top-route-9        top    ECO, after repair     -4.9                +15.0                     705 new or resized cells  top-route-9.rst
top-route-10       top    ECO, after repair     -4.9                +15.0                     same as top-route-9       top-route-10.rst
top-route-10       top    ECO route, final      -83.9     -439      -1.3                 0    flow, scan_out[2] path    top-route-10.rst
top-route-10       top    ECO, sign-off         -52.0     -353      -1.3       0         0    3,680.5 um2, FAIL         top-route-10.rst
top-route-10       part   2nd route in session                                                reroutes all, stopped     top-route-10.rst
top-route-10       top    RTL change, placed    +2.3      0         -56.1                     19,396 cells, 2 threads   top-route-10.rst
top-route-10       top    RTL change, tree      -15.2     -31       -6.4                      21,254 cells, 3 threads   top-route-10.rst
top-route-10       top    RTL change, GR        -34.5     -88       +5.5       0              22,159 cells, 3 threads   top-route-10.rst
top-route-11       top    ECO, after repair     -17.9               +15.0                     589 new or resized cells  top-route-11.rst
top-route-11       top    ECO route, final      -10.8               -36.4                0    flow mode                 top-route-11.rst
top-route-11       top    ECO, sign-off         -15.2     -31       -35.9      0         0    FAIL, clock slew 404 ps   top-route-11.rst
top-route-11       top    GR sizing probe       -29.8               -26.9                     18 cells, not routed      top-route-11.rst
top-route-12       top    ECO, after repair     -17.7               +15.0                     574 new or resized cells  top-route-12.rst
top-route-12       top    ECO GR sizing         -14.0               -10.1                     15 cells, 2nd session     top-route-12.rst
top-route-12       top    ECO route, final      -16.8               -26.2                0    flow mode                 top-route-12.rst
top-route-12       top    ECO, sign-off         -15.5     -22       -24.7      0         0    FAIL, hold -38.1 ps SS    top-route-12.rst
top-route-12       top    late-gate probe, GR   -22.7               +2.0                      after sizing, not routed  top-route-12.rst
layout-pass-1      top    RTL, first credit     -136.0                                        detailed placement        layout-pass-1.rst
layout-pass-1      top    payload copy, placed  -32.0     -47       -50.0                     19,475 cells synthesized  layout-pass-1.rst
layout-pass-1      top    clock tree            -70.6     -150      +8.2                      8 clones joined to CLK    layout-pass-1.rst
layout-pass-1      top    global route repair   -1,136.5                                      before setup repair       layout-pass-1.rst
layout-pass-1      top    global route repair   -280.0              -195.0                    hold repair not finished  layout-pass-1.rst
layout-pass-1      part   sign-off              +5.2      0         +4.8       0         0    PASS, drop 0.45%          layout-pass-1.rst
layout-pass-2      top    clock tree            -48.7     -148      -7.5                      19,433 cells synthesized  layout-pass-2.rst
layout-pass-2      top    global route repair   -16.9               +8.0                      repair_design 1 round     layout-pass-2.rst
layout-pass-2      top    ECO route, final      -15.3     -72       +8.5       0         0    flow mode                 layout-pass-2.rst
layout-pass-2      top    sign-off              -18.1     -99       +8.5       0         0    FAIL, clocks and slew     layout-pass-2.rst
layout-pass-3      top    run 1, first route    -79.4               -83.8                     10,759 markers, stopped   layout-pass-3.rst
layout-pass-3      top    run 2, placed         +1.1      0                                   region over east strip    layout-pass-3.rst
layout-pass-3      top    run 2, clock tree     -28.1               +6.8                      15 threads                layout-pass-3.rst
layout-pass-3      top    run 2, global route   -23.7               +6.2       0              die margin closed         layout-pass-3.rst
layout-pass-3      top    run 2, ECO GR sizing  -10.7               -37.2                     DRT-0222, stopped         layout-pass-3.rst
layout-pass-4      part   clean build sign-off  +5.2      0         +4.8       0         0    PASS, same files          layout-pass-4.rst
layout-pass-4      top    clock tree            -101.6    -3,087    +6.8                      crossbar gate leaf moved  layout-pass-4.rst
layout-pass-4      top    global route, repair  -121.4    -4,512    +7.9       0              clock mux kept at pin     layout-pass-4.rst
layout-pass-4      top    ECO, first route      -90.8               -21.3                     15,450 markers            layout-pass-4.rst
layout-pass-4      top    ECO route, extracted  -149.7              -88.7                0    hold stage, GRT-0232      layout-pass-4.rst
layout-pass-4      top    sign-off              -149.7    -2,528    -88.7      0         0    FAIL, hold and clocks     layout-pass-4.rst
layout-pass-5      part   fresh build                                                         same files by MD5         layout-pass-5.rst
layout-pass-5      top    clock tree            -10.9     -191      +7.1                      trunk in the channels     layout-pass-5.rst
layout-pass-5      top    global route, repair  -23.9     -181      +5.8                      clock off the partitions  layout-pass-5.rst
layout-pass-5      top    ECO, first route      -47.8               +1.0                      16,202 markers            layout-pass-5.rst
layout-pass-5      top    ECO route, extracted  -35.4               +4.9                 0    hold stage measured only  layout-pass-5.rst
layout-pass-5      top    sign-off              -35.4     -745      +4.9       0         0    FAIL, setup and clocks    layout-pass-5.rst
=================  =====  ====================  ========  ========  =========  ========  ===  ========================  =====================
