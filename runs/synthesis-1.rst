Synthesis 1: first cell counts and the ring depth
=================================================

The first synthesis of the full RTL (ORFS, our own Yosys script, SS Liberty,
LVT and RVT, clock gates from Yosys ``clockgate``) gave these counts. Cells
are standard cells without the SRAMs and partitions.

========================  ==========  =========  ======  ============
Level                     Estimate    Cells      Flops   Clock gates
========================  ==========  =========  ======  ============
``rdv_part``              22,000      6,545      1,045   22
``rdv_top``, depth 16     17,000      19,371     5,291   130
``rdv_top``, depth 12     17,000      18,073     4,627   118
========================  ==========  =========  ======  ============

The partition is 30% of its estimate. Every unit of the plan is there (request
FIFO, issue, lookup, classify, write buffer, output queues, sweep, BIST, root
gate); the estimate assumed more logic around the SRAMs than the pipeline
needs. No logic was added to reach a size. The outline follows the count, so
the partition is 121 x 108 um instead of 124 x 120 um, and the top shrinks to
314 x 232 um.

Each ring slot costs about 325 cells at the top (header store and verdict
ring). Depth 12 brings the top nearest to 17,000 cells within the allowed 12
to 24. The cycle simulation (``make throughput``) gives 1.000 headers a cycle
on the workload at 12, 16 and 24, and 0.996, 1.000 and 1.000 with random
spread, so depth 12 keeps the throughput target.

The whole design is then about 4 x 6,800 + 18,000, or 45,000 placed cells
against the 105,000 of the requirements' estimate.
