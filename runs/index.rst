Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold is at FF, both from the flow's own timer with ideal clocks before the
clock tree. Overflow and DRC are blank until a level is routed.

===========  =====  ==================  ========  ========  =========  ========  ===  ========================  =====================
Run          Level  Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area                      Record
===========  =====  ==================  ========  ========  =========  ========  ===  ========================  =====================
synthesis-1  part   synthesis                                                         6,545 cells               synthesis-1.rst
synthesis-1  top    synthesis                                                         19,371 cells at 16 slots  synthesis-1.rst
synthesis-1  top    synthesis                                                         18,073 cells at 12 slots  synthesis-1.rst
floorplan-1  part   global placement                                                  52.5% utilization         floorplan-check-1.rst
placement-1  part   detailed placement  +5.3      0         -7.5                      6,780 cells, 52.8%        placement-1.rst
placement-1  top    repair, not legal   +0.2      0         +0.9                      21,414 cells              placement-1.rst
placement-1  top    detailed placement  -5.1      -13       +1.7                      18,894 cells              placement-1.rst
===========  =====  ==================  ========  ========  =========  ========  ===  ========================  =====================
