Organpipe-DCE hand-off notes
============================

These notes are for the team that integrates the hardened slice ``dce_slice``
into a chip, or implements it again. The slice is handed over as one constraint
set, valid in all eight placed contexts of the top assembly ``dce_top``, with its
abstract and timing views, and with the signed-off chip around it.

Each figure names its run (see ``runs/``). The slice's figures are those of
run r18, the rebuild of both levels from an empty ``build/``, whose slice is
signed off. The top of r18 is not yet routed: its detailed routing did not
converge at the spine's two south corners (run record r18). The top's and the
chip's figures are therefore those of run r15, the signed-off top of the RTL
before the hold stage of the RTL freeze table, on r06's slice, and of r15e:
r15's routed top through the ECO stage of commit ca6cffd, timed flat on the
ECO's own extraction of the top and on r13's sign-off parasitics of the slice.
Every slack or power figure that touches an SRAM rests on the typical-only
``fakeram_256x64`` view and is an estimate.

Deliverables
------------

The views of the slice are committed under ``views/dce_slice/``, each file
headed by its generator and run, and the slice's sign-off compares them with the
ones that ``make slice-handoff`` builds (``[[rebuilt]]`` entries of its
configuration). Netlists, parasitics and GDS of both levels are built by make and
are not committed.

.. table:: Views, the make target that writes each, and its file

   ==========================  =======================  ====================================================================
   view                        make target              file
   ==========================  =======================  ====================================================================
   slice LEF abstract          ``make slice-handoff``   ``build/handoff/dce_slice/dce_slice.lef`` (committed copy in ``views/dce_slice/``)
   slice Liberty, SS, TT, FF   ``make slice-handoff``   ``build/handoff/dce_slice/dce_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
   slice SDC, one per mode     ``make slice-handoff``   ``build/handoff/dce_slice/dce_slice_func.sdc``, ``dce_slice_shift.sdc``
   slice GDS                   ``make slice-final``     ``build/slice/results/asap7/dce_slice/base/6_final.gds``
   slice netlist               ``make slice-final``     ``build/slice/results/asap7/dce_slice/base/6_final.v``
   slice SPEF (flow's RCX)     ``make slice-final``     ``build/slice/results/asap7/dce_slice/base/6_final.spef``
   top GDS, slices merged      ``make top-final``       ``build/top/orfs/results/asap7/dce_top/base/6_final.gds``
   top netlist                 ``make top-final``       ``build/top/orfs/results/asap7/dce_top/base/6_final.v``
   sign-off SPEF, SS, TT, FF   ``make signoff``         ``build/signoff/dce_slice/parasitics/*.spef``, ``build/signoff/dce_top/parasitics/*.spef``
   flat timing of the chip     ``make flat-timing``     ``build/flat/summary.txt``, one report per mode and corner
   ==========================  =======================  ====================================================================

Constraint set
--------------

``dce_slice_func.sdc`` (mode ``func``, clock ``core_clk``) and
``dce_slice_shift.sdc`` (mode ``shift``, clock ``scan_clk``) are each readable
alone: the timer wrote them from ``constraints/dce_slice.sdc`` and
``constraints/dce_slice_shift.sdc`` once the budgets' reference was resolved, and
they source no other file. What they assume:

- Port budgets count from the mean clock arrival at the slice's port registers.
  In the written SDC that mean is a named register's clock pin (the register
  whose arrival at SS lies nearest the mean), given with ``-reference_pin``, so
  a budget holds whatever the insertion delay of the context.
- Every input is driven by ``BUFx4_ASAP7_75t_R``; every output carries 4 fF.
  The clock port has no driving cell in the timing views, which were written one
  corner to a session.
- On-chip variation of 5% on cells and wires, early and late; 25 ps setup and
  8 ps hold uncertainty.
- The SRAM has a typical view only, used at every corner with a 10% derate.
- ``test_mode`` and ``scan_en`` are held by case analysis: 0 in ``func``, 1 in
  ``shift``.

.. table:: Functional port budgets (ps outside the slice), each changed once

   ===========================================  =========  =======  ======  ==================================================
   ports                                        direction  initial  frozen  reason of the one rebudget
   ===========================================  =========  =======  ======  ==================================================
   ``in_``                                      input      300      390     the top took up to 355 ps (r09 flat timing)
   ``fm_write``, ``fm_read``, ``fm_word``,      input      300      290     largest taken in any instance, plus 25, to 10 ps
   ``fm_addr``, ``fm_wdata``
   ``ctl_``                                     input      300      280     as above
   ``rst_n``                                    input      300      180     as above
   ``scan_in``, ``scan_out``                    both       300      300     not sampled in ``func``; the station budget kept
   ``stat_``                                    output     300      210     as above
   ``fm_rdata``                                 output     300      420     the top took up to 392 ps (r09)
   ``fm_rvalid``                                output     300      320     as above
   ``out_``                                     output     550      580     the top took up to 552 ps (r09)
   ===========================================  =========  =======  ======  ==================================================

The minimum delay of every functional budget is 0. In ``shift`` every port has
3,000 ps outside. The derivation of each initial budget is in Slice budgets and
floorplan, section Port budgets.

Placed contexts
---------------

The slices stand in four mirrored pairs either side of the spine, west ones
mirrored about the y axis. The origin is the lower left corner of the slice's
outline on the top's die (um). Flat timing gives each instance its own
parasitics (the slice's sign-off SPEF) in the top's netlist and SPEF; a group
named by an instance holds the paths that end in it; the slice-to-top paths are
listed with the top.

.. table:: Placed contexts and flat slack, setup / hold in ps (r15; ``make handoff-contexts``)

   =============  ================  =======  ============  ============  =============  =============
   group          origin (um)       orient.  func SS       func FF       shift SS       shift FF
   =============  ================  =======  ============  ============  =============  =============
   u_slice_0      9.936, 29.952     MY       6.4 / 36.3    273.7 / 7.2   5420.4 / 36.3  5932.7 / 7.2
   u_slice_1      298.080, 29.952   R0       6.4 / 36.3    273.7 / 7.2   4872.2 / 36.3  5556.0 / 7.2
   u_slice_2      9.936, 140.736    MY       6.4 / 36.3    273.7 / 7.2   4751.4 / 36.3  5442.3 / 7.2
   u_slice_3      298.080, 140.736  R0       6.4 / 36.3    273.7 / 7.2   4784.9 / 36.3  5490.8 / 7.2
   u_slice_4      9.936, 251.328    MY       6.4 / 36.3    273.7 / 7.2   3844.7 / 36.3  4799.7 / 7.2
   u_slice_5      298.080, 251.328  R0       6.4 / 36.3    273.7 / 7.2   3872.7 / 36.3  4844.8 / 7.2
   u_slice_6      9.936, 362.112    MY       6.4 / 36.3    273.7 / 7.2   3087.4 / 36.3  4269.6 / 7.2
   u_slice_7      298.080, 362.112  R0       6.4 / 36.3    273.7 / 7.2   3161.4 / 36.3  4312.3 / 7.2
   u_slice_0>top                             147.7 / 65.4  282.3 / 50.5  6659.2 / 65.4  6792.9 / 50.5
   u_slice_1>top                             151.6 / 72.0  286.9 / 49.0  6663.2 / 72.0  6797.5 / 48.8
   u_slice_2>top                             154.4 / 73.0  287.7 / 48.6  6665.1 / 73.0  6767.6 / 48.4
   u_slice_3>top                             151.6 / 71.6  286.4 / 49.5  6615.6 / 71.6  6720.5 / 49.3
   u_slice_4>top                             159.5 / 59.8  289.9 / 45.5  6566.2 / 59.8  6686.1 / 45.5
   u_slice_5>top                             158.6 / 79.2  290.6 / 45.5  6587.9 / 79.2  6691.8 / 45.3
   u_slice_6>top                             155.3 / 75.0  285.6 / 49.5  6446.6 / 75.0  6613.6 / 49.3
   u_slice_7>top                             161.3 / 69.4  291.7 / 44.3  6386.6 / 69.4  6561.4 / 44.0
   top                                       2.9 / 3.5     174.4 / 0.7   838.8 / 3.8    864.1 / 0.7
   =============  ================  =======  ============  ============  =============  =============

Inside a slice every instance shows the same slack, since those paths start
and end on the slice's own tree. On r15e, the same layout through the AXI
clock's ECO step, every group passes in both modes at SS and FF as well.

Clocks, modes and resets
------------------------

``core_clk`` (889 ps, ``func``) enters at ``clk`` at the south end of the spine.
``axi_clk`` is ``core_clk`` divided by 2 by a toggle register in the top and
forwarded on ``s_axi_aclk``; the AXI port delays count from that pin. ``scan_clk``
(10 ns, ``shift``) is ``clk`` with the divider bypassed. ``rst_n`` resets the core
domain through a two-flop synchronizer; ``s_axi_aresetn`` resets the AXI domain,
synchronously. Every reset inside is synchronous, since the scan flops have no
reset pin. The slice sees its reset on ``rst_n`` from its station and its clock
on ``clk`` through the root gate in front of it.

Skew and insertion through the hierarchy are measured as the specification's
Clock tree section settles them: the sinks are every register and SRAM clock pin
that ``clk`` reaches in ``func``, directly or through the divider, so the AXI
registers count; the divider's register makes ``axi_clk`` and its clock pin is a
point on the path, not a sink. Skew is the spread of the late and of the early
arrivals at SS and at FF, timed flat on the sign-off parasitics.

.. table:: The core clock's sinks through the hierarchy, flat (``make flat-timing``)

   ==============================================  ===============  ===============  ===============  ===============
   figure                                          r15, SS          r15, FF          r15e, SS         r15e, FF
   ==============================================  ===============  ===============  ===============  ===============
   insertion delay, ``clk`` pin to latest sink     509.1            335.2            510.5            335.2
   skew over every sink (limit 100)                88.2             102.5 (fails)    89.6             86.7
   core registers and SRAMs only, late / early     88.2 / 74.3      80.7 / 68.5      88.2 / 74.3      80.7 / 68.5
   AXI registers only, late / early                15.6 / 12.6      15.8 / 13.0      15.6 / 12.6      15.8 / 13.0
   divider's register, arrival late / early        82.0 / 72.1      47.3 / 41.4      97.5 / 85.7      53.8 / 47.1
   its own paths, worst setup / hold               231.5 / 76.9     495.4 / 32.6     227.7 / 101.7    496.7 / 43.8
   ==============================================  ===============  ===============  ===============  ===============

There are 42,196 sinks on ``core_clk`` and 222 on ``axi_clk``. Inside the
slice, run r18's tree spreads 23.0 ps at SS against the slice's budget of
40 ps, with 203.9 ps from the slice's clock pin (the slice's sign-off).

The AXI registers' clock passes a tap of the trunk, the divider's register, its
bypass gate and the AXI tree, which are cells and shrink more from SS to FF than
the trunk's wires. The top's ECO stage therefore swaps cells of that shared path
from LVT to RVT where the swap lowers the larger corner's span, judged from the
moves measured at SS and at FF (``flow/top/eco_clock_axi.tcl``): on r15's
routed top the measured moves predicted 102.7 ps at FF and 92.8 ps at SS, and the
divider's clock buffer and register went to RVT; the buffer and the root of the
AXI tree would have pushed SS to 98 ps and were left. Flat timing then reads
86.7 ps at FF and 89.6 ps at SS (r15e). At SS the AXI registers now sit near the
latest core registers rather than at their mean, which costs the AXI-to-core
paths setup at SS; the ECO's setup step after it repairs what falls under
5 ps.

Scan
----

Every register is a scan flop and the design is full scan. Each slice has six
chains, on ``scan_in[5:0]`` and ``scan_out[5:0]`` of the slice, which the chip
brings out as ``scan_in[6k+m]`` and ``scan_out[6k+m]`` for chain m of slice k;
the top has eight chains on ``scan_in[55:48]`` and ``scan_out[55:48]``. All 56
chains have their own pins on the south edge. The slice's chains hold 743, 743, 743, 743, 743 and 740
flops (r18, the slice's sign-off); the top's hold 926 (seven chains), 920 and
223 (r15). ``make scan-shift`` flushes every chain of the slice and of the chip
on the routed netlists (r15: 56 chains of 223 to 926). In shift, ``test_mode`` is 1
and ``scan_en`` is 1; the divider is bypassed, the root gates are open and the
reset synchronizers are held deasserted.

Power
-----

The slice's grid is M1 and M2 rails under M5 and M6 straps every 5.4 um, with
the SRAMs joined from M4, and it ends in M6 pins (``flow/slice/pdn.tcl``). Over
each slice the top runs M7 straps every 5.4 um onto those pins, and over the
whole die M8 and M9 straps of 2.0 um every 10.8 um, M9 carrying the supply pins
(``flow/top/pdn.tcl``); the top routes no signal across the slices. Static IR drop was
analysed by the sign-off at each level with 2.0 mW for each active SRAM, and the
two levels' drops are added per rail (``make ir-sum``):

.. table:: Static IR drop per rail, in % of 0.7 V

   ======  =====================  =====================  =============================  =====
   rail    slice (share 1.0%)     top (share 1.5%)       both levels (``make ir-sum``)  limit
   ======  =====================  =====================  =============================  =====
   VDD     0.129 (r18; r13 same)  0.751 (r15)            0.880 (r13 and r15)            2.5
   VSS     0.135 (r18; r13 same)  0.732 (r15)            0.867 (r13 and r15)            2.5
   ======  =====================  =====================  =============================  =====

The SRAMs' 2.0 mW each is the sign-off's ``power.macro_mw``; the SRAMs' view has
no power figures, so every drop is an estimate.

Idle against full load (``make idle-power``): the routed netlists of both levels
are simulated without delays over a window of 400 cycles at full load (one
stripe streaming at 512 pixels per cycle) and over a window with the sequencer
and loader idle, from the same start; the switching of each window is read by
the timer at TT with typical parasitics. Standard cells only; the SRAMs' power
is left out, since their view carries no figures for it. Run r15: idle 4.255 mW against
221.0 mW at full load, 1.93% (limit 15%). The slice's root gate closes while
the sequencer and the loader are idle, so the slices' trees stop.

Threshold-voltage share (``make vt-share``, SLVT at most 25% of cells on each
level and as placed): slice 12.94% (r18's routed netlist; r06: 12.7%), top
0% (r15: 24,746 RVT and 9,042 LVT cells of 33,788), 11.1% as placed over the
eight slices and the top (r15, 258,084 cells).

Latency and throughput
----------------------

The chip takes one row slot of 512 pixels per cycle and returns it after 9
cycles plus its row's time shift; the slice's part is 7 cycles plus the shift
(bench ``test=workload``, in CI).

Known weaknesses and open items
-------------------------------

Open items (``signoff/pending`` and the README):

- The rebuilt top of r18 is not routed: its detailed routing stalled at about
  2,250 markers after nine passes, about 95% of them within 10 um of the spine's
  edges where the south strip meets the two lowest slices (x 214 to 222 um and
  287 to 295 um, y 26 to 38 um), mostly shorts and end-of-line spacing between
  the stripe bus (``slot_pixels``) and its neighbours on M3 to M5. r14's top,
  with the same cell density and the same global-route usage there, converged
  in twelve passes. So the top's sign-off, flat timing and own checks still
  rest on r15, a layout of the RTL before the hold stage.
- On r18's top as routed with the flow's fresh global route (eight passes to
  no marker), the ECO stage's estimate puts the top's counter registers at
  606.4 ps at SS, past the insertion limit of 595 ps, and the core registers'
  spread at 161 ps at SS: a late tail of the top's tree, not yet traced.
- Skew through the hierarchy at FF: 102.5 ps on r15 against 100. The ECO step
  for the AXI clock gives 86.7 ps on r15e; it counts as met only on a rebuilt,
  signed-off top.

Known weaknesses, each with its figure:

- Every slack and power figure that touches an SRAM rests on the typical-only
  fakeram view, with a 10% derate at every corner: the slice's hold at FF
  (+3.2 ps, r18) is on an SRAM input.
- The top's tree is the tree builder's below an own trunk, set by script from
  arrivals at SS on placement parasitics; the divider's tap rests on an
  estimate that read the AXI registers about 60 ps later than routed (r15).
  The ECO step above corrects the AXI registers' arrival after routing, but
  only by threshold-voltage swaps on the shared path: four cells there, two
  taken on r15e.
- Below the trunk's first stage the register trees part at once, so 5% OCV
  falls on nearly the whole clock path of any two registers: the stripe pixel
  inputs need delay cells at both corners (about 4,800 in r16c's repair, most
  in the south strip, where detailed routing is slowest).
- The timing ECO after detailed routing only swaps cells between RVT and LVT
  and clock leaves to RVT; a larger miss needs cells resized and nets rerouted,
  for which the flow has no stage.
- In the flow's own constraints (not the sign-off's) the AXI ports count from
  the AXI registers' mean arrival and ``scan_en`` has no setup check; the
  two-corner hold session leaves the AXI clocks' paths to the one-corner
  sessions after it.
- The scan shift simulation is two-state and holds ``scan_en`` and
  ``test_mode`` constant; hold during shift is left to timing sign-off.
- The routed-chip reset check sees only the ports after one joint reset and
  one short stripe, with zero delays; no bad case shows that the AXI reset
  needs its 4 cycles.
- Two mutants survive the sign-off's own count at the top (29 of 30): the
  loader's access start and the elapsed-count saturation; unit benches kill
  both (``make unit-benches``).
