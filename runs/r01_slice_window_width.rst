Slice size against the reroute window half-width
=================================================

The slice was synthesized (``make slice-wsweep``, ORFS synthesis at the WC corner,
LVT RVT SLVT, ``-noabc``, empty adder map) from copies of the package that differ
only in W. Cells are counted in ``1_2_yosys.v``. Buffers are BUF and HB cells.

.. table:: Synthesized slice (RTL of commit 0fe9f90, W set in a copy of the package)

   ===  ======  =======  ================  =====
   W    cells   buffers  without buffers   flops
   ===  ======  =======  ================  =====
   8    20,918  903      20,015            4,455
   12   23,228  1,217    22,011            4,455
   13   23,819  1,358    22,461            4,455
   16   26,290  1,619    24,671            4,491
   24   29,370  2,273    27,097            4,491
   ===  ======  =======  ================  =====

The specification asks for the W that comes nearest 24,000 cells per slice. W = 13
gives 23,819 cells, 181 below, and W = 14 would lie about 640 above by the slope
between 13 and 16, so W is set to 13. The flop count is 4,455, above the 3,500 of
the first estimate, because every pipeline stage carries the 256 pixel bits. Six
chains of at most 1,000 flops still hold it.

The W = 8, 16 and 24 counts were taken on the RTL before the output-slot reset
change; W = 12 and 13 after it. The change adds no cells outside the output
register's enable logic.
