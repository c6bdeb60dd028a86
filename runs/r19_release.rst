Top from the route stage, and the release run
=============================================

Run r19 takes run r18's clone on: the top again from its route stage with the
closing repair sessions on the fresh global routes (commit 62cf25d), then the
release run, ``SIGNOFF_FLAGS=--release JOBS=12 make signoff``, at commit
fb183f1 on the same build. The slice is r18's (its stages last ran at commit
8e8234b); its views, which the top reads, are unchanged. Each stage of the
flow is stamped with the content of its inputs, and at commit fb183f1 ``make
signoff`` found every stage of both levels up to date: the layouts of the
release are those that commit fb183f1 builds.

Course of the run
-----------------

All times are UTC on 2026-12-27; the clone's log of moves is the source.

- 16:41 the checkout moved to commit 7e140ba (a closing slew session after the
  hold sessions) and ``make top-final`` started. The tree stage's stamp hashes
  ``flow/top_backend.mk``, which the commit changed, so the tree stage ran
  again: its ``4_cts.odb`` came out identical, the global routing stage's
  stamp did not change and that stage was not run again.
- 17:26 stopped in detailed routing. The slew session had run on the
  sessions' incremental global routes, where it found 50 violations (152 on
  r18's fresh routes); on the fresh routes of ``flow/top/global_reroute.tcl``
  that followed, the four pins of r18's slew misses read 259 to 291 ps at SS
  again (``estimate_parasitics -global_routing`` on a copy of ``5_1_grt.odb``).
- 17:26 the checkout moved to commit 62cf25d, which runs the closing sessions
  on the fresh routes, and ``make top-final`` started again (tree stage again,
  identical).
- 19:25 ``make top-final`` ended. Sign-off's electrical check alone
  (``--only electrical``, 153 s) passed every corner in both modes; the
  pending row of slew went (commit ce7da45).
- 19:30 the release run started at commit ce7da45. The slice's sign-off with
  the release bars passed (30 checks). In the top's sign-off the routing
  check passed every item but the pending row of r18's corner-spacing marker:
  nothing failed under it. The run was stopped at 20:20, with every other
  check that had ended passed and DRC unfinished.
- 20:20 both rows of the marker went (commit fb183f1), so that
  ``signoff/pending`` is empty, and the release run started again.

The route stage (commit 62cf25d)
--------------------------------

The eight repair sessions before the reroute gave r18's figures to the tenth
of a picosecond (the stage is repeatable at 12 threads): 6,120 cells added,
setup at SS +4.4 ps after the setup session, hold at FF +10.0 ps. The fresh
global route followed (2 minutes), then the closing sessions on its routes:

.. table:: Closing sessions on the fresh global routes (global-route parasitics)

   =====================  ============  ==============  ==================
   session                cells added   setup WNS, ps   hold WNS, ps
   =====================  ============  ==============  ==================
   func, SS, slew         149           +9.3 at SS      +20.2 at SS
   func, both, hold       36            +8.6            +10.0
   shift, FF, hold        0             +862.5          +10.0
   func, FF, hold         0             +188.3 at FF    +10.0 at FF
   func, SS, report       0             +9.3 at SS      +20.6 at SS
   =====================  ============  ==============  ==================

The slew session found 152 violations of the limit less 40% (192 ps), resized
32 cells and inserted 149 buffers on 121 nets. 70 pins stay over 192 ps, at
most 251.8 ps (``u_slice_7/scan_in[1]``), none over 320 ps; they read the same
before the session, mostly slice inputs and the top's output buffers. The
sessions took 33 minutes in all, 6 of them after the reroute.

Detailed routing converged in seven passes (markers 12,716 / 2,514 / 1,707 /
40 / 8 / 8 / 0) in 1 hour 6 minutes on 12 threads, at 26.8 GB; r18's fresh
route took eight passes and 1 hour 9 minutes. The ECO stage then swapped 3
cells on the AXI registers' clock path, 1 driver for slew
(``_16310_``, its only pin over the limit on the ECO's extraction), 93 cells
for setup at SS (+2.0 to +15.3 ps) and 1 for hold in func at FF (+0.9 to
+3.2 ps); hold in shift at FF read +1.1 ps and needed none. The ECO's span of
the core clock's sinks at SS: 71.9 ps. ``make top-final`` took 1 hour 59
minutes from the tree stage to GDS.

The release run (commit fb183f1)
--------------------------------

``SIGNOFF_FLAGS=--release JOBS=12 make signoff``, from 20:20 on 2026-12-27.
Both layout steps found their stages up to date (1 and 4 s).

- The slice: ``SIGNOFF PASS dce_slice``, 30 checks passed (frozen, antenna,
  levels and faults not applicable), in 864 s at 6 threads; the committed views
  compared with the built ones; figures as r18's (setup +10.8 ps at SS, hold
  +3.2 ps at FF on an SRAM input, IR 0.129% and 0.135%, 24.17 mW). Floorplan
  check of the placed slice: utilization 53.95% at placement, 6 chains of 740
  to 743.
- The top: ``SIGNOFF PASS dce_top``, 30 checks passed (frozen, antenna,
  rebuilt and faults not applicable), in 4,011 s at 12 threads, DRC
  the longest (3,996 s on 480 of 2,397 windows). The record check compared 22
  figures with ``runs/signoff.csv`` within its 2%, so the file was not
  written again.

.. table:: The top's sign-off in the release run (slack in ps)

   ===========================  ==============================================
   figure                       value
   ===========================  ==============================================
   setup, func, SS / TT / FF    +15.3 / +142.6 / +198.6
   hold, func, SS / TT / FF     +22.5 / +13.3 / +3.2
   setup, shift, SS             +838.1
   hold, shift, FF              +1.1 (``clk`` to ``s_axi_aclk``), +3.2 inside
   slew, worst at SS            309.2 ps at ``_16323_/Y`` (limit 320)
   port skew, core / AXI, SS    32.2 / 4.6 ps (limits 44.5 / 88.9)
   clock slew, TT               51.6 ps (limit 60)
   routing                      0 violations, 0 shorts, 0 opens of 38,910 nets
   IR drop, VDD / VSS           0.931% / 0.901% (limit 1.5)
   power, TT, workload          203.2 mW
   cell area, wire length       5,634.9 um2, 967,350 um
   ===========================  ==============================================

The chip lane beside it: floorplan check of the routed top 173,830 passed;
scan shift through all 56 chains (223 to 959) and the slice's 6 (740 to 743);
the RTL's four-state reset; the routed chip's resets from 10 start states
against the reference model; SLVT share 0% at the top (34,434 cells: 24,767
RVT, 9,667 LVT), 12.94% at the slice, 11.20% as placed (256,122 cells).

Flat timing (sign-off's parasitics, two sessions at a time, 737 s): FLAT TIMING PASS.
Every slice instance reads +10.8 ps setup at SS and +3.2 ps hold at FF inside
itself; slice to top at least +159.0 ps setup and +45.6 ps hold; the top +6.6
ps setup at SS and +0.1 ps hold at FF. Skew over every sink 74.1 ps late and
66.2 ps early at SS, 72.4 and 66.2 ps at FF; insertion 517.8 ps at SS, 333.0
ps at FF. IR over both levels (``make ir-sum``): 1.060% on VDD and 1.036% on
VSS against 2.5%.

Idle power beside them (``make idle-power``, 1,178 s): IDLE POWER PASS, idle
5.637 mW against 220.693 mW at full load, 2.55% (limit 15%).

``make signoff`` ended ``14 passed, 0 failed`` at 22:01, 6,059 s (1 hour 41
minutes) after it started; with the top's route stage and finishing of commit
62cf25d (1 hour 59 minutes) the top took 3 hours 40 minutes from its tree
stage to release, leaving out the release run stopped at 20:20, and the slice's stages are r18's (81 minutes from synthesis
to GDS, run record r18).
