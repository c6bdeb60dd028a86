Longer stripes in the bench: both levels again
==============================================

Run r21 builds both levels from an empty build folder at commit 93ed8c0, whose
RTL, constraints and flow are release 1.1's (commit d3cd793, run r20). What
changed is the top's bench: ``test=long_stripes`` (stripes of 4,096, 4,099 and
12,291 slots, the last two with valid gaps) runs after ``test=collisions`` with
seed 2, so the sign-off's bench and gate-level runs take the upper halves of
the sequencer's remaining-slot count and slot counter from 0 to 3, with a
borrow and a carry inside each. All times are UTC on 2026-12-29; the run was
``JOBS=12 make signoff``, without the release bars.

Steps
-----

.. table:: Steps of ``make signoff``

   ==================  ==========  ===============================================
   step                seconds     result
   ==================  ==========  ===============================================
   slice_layout        2,525       14:32 to 15:14
   top_layout          4,664       15:14 to 16:32; detailed routing 12,230 /
                                   2,312 / 1,488 / 114 / 17 / 8 / 8 / 0 markers
   slice_handoff       116         views equal to the committed ones
   slice_signoff       723         ``SIGNOFF PASS dce_slice``, 30 checks
   floorplan_slice     3           pass
   top_signoff         2,181       ``SIGNOFF PASS dce_top``, 30 checks
   floorplan_top       11          pass
   scan_shift          329         56 chains of 223 to 959 flushed
   reset_four_state    261         pass
   reset_routed        146         10 start states
   vt_share            1           11.18% SLVT as placed
   flat_timing         464         ``FLAT TIMING PASS``
   ir_sum              0           1.081% (VDD), 1.077% (VSS)
   idle_power          1,102       2.60% of full load
   ==================  ==========  ===============================================

The run ended ``14 passed, 0 failed`` at 17:27.

Gate-level runs
---------------

The top's gatesim check passed 24 of 24 items: each of the twelve bench runs
on the synthesized and on the final netlist, each from the four start states
(``seed1``, ``seed2``, ``seed3``, ``ones``). The run
``test=collisions,long_stripes,seed=2`` is among them at both netlists.

Figures
-------

Every figure that sign-off reports at both levels equals r20's: the top's
setup +15.0 ps at SS in ``func`` (``stripe_pixels[677]``), hold +0.4 ps at SS
(``s_axi_rdata[8]``) and +3.6 ps at FF, slew 287.2 ps at worst
(``output4372/A``), 203.31 mW; the slice's setup +10.8 ps at SS and hold
+3.2 ps at FF; the record check passed 22 of 22 figures within 2% of
``runs/signoff.csv`` at the top. The route stage's repair sessions and
detailed routing took the same passes with the same marker counts as r20c:
the bench does not reach the layout, and the flow repeats at a fixed thread
count. Every SRAM figure rests on the typical-only ``fakeram_256x64`` view
and is an estimate.
