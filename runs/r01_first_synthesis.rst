r01: first synthesis and the sizing decision
============================================

Both levels were synthesized from the full RTL at commit ``acfeb90`` with
``make synth-slice synth-top`` (slow corner, RVT, LVT and SLVT, registers
kept). The slice is a black box at the top. Figures are from each level's
``counts.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Estimate in the requirements
   * - ``rsu_slice``
     - 11,497
     - 1,529
     - 73
     - 6.4%
     - about 20,000
   * - ``rsu_top``
     - 7,983
     - 2,728
     - 22
     - 4.5%
     - about 15,000

The offset table holds 9,897 of the slice's cells (64 buckets of a 16-bit
offset, a count adder, a base adder and four 64-to-1 read ports). At the top
the staging FIFO has 2,779 and the descriptor queue 1,345.

Both levels come out at a little over half of the estimate. Buckets per pass is
the sizing parameter, and 256 is the largest value accepted, so no permitted
setting brings the design nearer the estimate. We keep 256 buckets and correct
the planned size in the specification to about 12,000 cells a slice and 8,000
at the top before scan, clock tree and repair. Nothing was padded or cut.

Synthesis's own estimate met 943 ps at both levels, with 6 ps to spare in the
slice (offset advance) and 11 ps at the top.
