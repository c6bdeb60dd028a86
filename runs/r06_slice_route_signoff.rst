Slice routing and first sign-off
================================

``make slice-route slice-final`` on the tree of r05, then ``signoff run
signoff/dce_slice.toml`` on the routed slice. Routing runs on M2 to M6 with
clock nets from M4 up.

Global routing ended without overflow (``Total 1907843 494150 25.90% 0 / 0 /
0``). Repair at global routing met setup with 4.8 ps to spare and added 3 hold
buffers. Detailed routing took 56 minutes on 6 threads and ended with::

   [INFO DRT-0199]   Number of violations = 0.

The first sign-off run failed only where the pending list still named checks
that now pass, and on two items of its own:

.. code-block:: text

   OPEN  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 10 pins over; worst _23739_/B 0.3516 ns (at most 0.32)

The slice has no clock gate, divider or reset synchronizer, so ``test_mode`` is
unread there by design; it is now listed under ``[[allow]]`` with that reason.
The ten slew misses sit on four nets driven by ``QN`` of
``u_staging.staging_pixels`` flops (SDFHx1, LVT), each feeding the SRAM write
data and the next scan input over a long wire. The repair before routing had
estimated them under the limit. The final stage now ends with a scripted ECO
(flow/common/eco_slew.tcl) that swaps the driver of every net over the limit to
the next faster Vt of the same cell, on the routed database with its extracted
parasitics. The four flops went to SLVT, no routing changed, and the GDS is
written after the swap::

   eco: round 1, u_staging.staging_pixels[68]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: 0 slew violations remain at SS

.. table:: Routed slice, first sign-off run (before the ECO)

   ==========================  ====================================
   figure                      value
   ==========================  ====================================
   setup slack, func SS        +6.4 ps (TT +123.1, FF +163.3)
   hold slack, func FF         +7.2 ps (SS +36.3, TT +20.6)
   clock latency, mean SS      198.4 ps from the clock pin
   clock skew                  44.5 ps
   port skew                   19.9 ps
   clock-pin slew at TT        46.6 ps
   utilization                 55.6% (cells 3,885 um2, SRAMs 7,022 um2)
   placed cells                28,037 (22,459 logic cells)
   router violations, DRC      0, 0
   IR drop                     0.135% (0.95 mV)
   power, workload at TT       24.25 mW, of which SRAMs 23.09 mW
   coverage, mutants           100% lines and branches; 93.3% of mutants
   ==========================  ====================================

Slack paths that touch the SRAMs rest on the typical-only fakeram view and are
estimates. The skew of 44.5 ps misses the specification's 40 ps for the
slice's own tree. The utilization after the hold buffers of the tree stage
(2,836, mostly on scan inputs) is 55.6% against the specification's 53%.
