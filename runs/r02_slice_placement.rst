Slice placement at W = 13
=========================

``make slice-place slice-flow-check slice-check slice-report`` on the RTL with
W = 13. The floorplan is the one sized from the first synthesis: die 201.744 x
101.52 um, core 19,831 um2, SRAMs in two rows of five with the fault-map pair
at the spine edge and the crossbar toward the outer edge.

.. table:: Placed slice

   =======================  =================================
   item                     result
   =======================  =================================
   setup WNS / TNS at SS    +29.7 ps / 0
   hold WNS at SS           +8.6 ps (ideal clock)
   instances                28,732
   standard cells           24,422 (RVT 14,642, LVT 6,788, SLVT 2,992 = 12.3%)
   cell area                3,553 um2
   utilization              54.0% of the core, cells, taps and SRAMs
   scan chains              6, of 743, 743, 743, 743, 743 and 740 flops
   =======================  =================================

The worst path starts at an odd-bank buffer SRAM (its read takes about 240 ps
with the 10% derate), goes through the bank read select and the run scan of
``u_select`` and ends at ``select_first``. The nearest-column search and the
output register follow within 20 ps.

The first flow check of this stage failed::

   FAIL supply_pins              4902 supply pins without a net

Buffers added by placement repair had no supply connection. A
``global_connect`` after detailed placement (flow/common/supply_connect.tcl)
fixed it, and the check then passed all items. Not run on this placement:
clock tree, global and detailed routing, IR drop.
