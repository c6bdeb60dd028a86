Organpipe-DCE hand-off notes
============================

These notes are for the team that integrates the hardened slice ``dce_slice``
into a chip, or implements it again. The slice is handed over as one constraint
set, valid in all eight placed contexts of the top assembly ``dce_top``, with its
abstract and timing views, and with the signed-off chip around it.

Each figure names its run (see ``runs/``). The figures are those of release
1.1, run r20: both levels built from an empty build folder, and the release run
``SIGNOFF_FLAGS=--release JOBS=12 make signoff`` at commit d3cd793. Both levels
are signed off with the release bars. The slice's layout of r20 is the same as
run r18's. Figures of earlier runs are named as such where they are given for
comparison.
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
- ``test_mode`` is held by case analysis, 0 in ``func`` and 1 in ``shift``.
  ``scan_en`` is held at 0 in ``func`` and is free in ``shift``, where it is an
  input with the shift budget and its paths to the SE pins of the scan flops
  are timed for setup and hold.
- The timing views carry the setup and hold arcs of ``scan_en`` to ``clk``, since
  they are written from the functional constraints with ``scan_en`` free. The
  top's shift constraints time those arcs, and its functional constraints hold
  ``scan_en`` at 0, which leaves them untimed there.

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

.. table:: Placed contexts and flat slack, setup / hold in ps (r20; ``make handoff-contexts``)

   =============  ================  =======  ============  ============  =============  =============
   group          origin (um)       orient.  func SS       func FF       shift SS       shift FF
   =============  ================  =======  ============  ============  =============  =============
   u_slice_0      9.936, 29.952     MY       10.8 / 35.4   280.4 / 3.2   5335.2 / 35.4  5868.0 / 3.2
   u_slice_1      298.080, 29.952   R0       10.8 / 35.4   280.4 / 3.2   5047.1 / 35.4  5723.8 / 3.2
   u_slice_2      9.936, 140.736    MY       10.8 / 35.4   280.4 / 3.2   4642.3 / 35.4  5379.9 / 3.2
   u_slice_3      298.080, 140.736  R0       10.8 / 35.4   280.4 / 3.2   4291.6 / 35.4  5175.2 / 3.2
   u_slice_4      9.936, 251.328    MY       10.8 / 35.4   280.4 / 3.2   3751.9 / 35.4  4753.9 / 3.2
   u_slice_5      298.080, 251.328  R0       10.8 / 35.4   280.4 / 3.2   3507.4 / 35.4  4599.9 / 3.2
   u_slice_6      9.936, 362.112    MY       10.8 / 35.4   280.4 / 3.2   2992.8 / 35.4  4207.1 / 3.2
   u_slice_7      298.080, 362.112  R0       10.8 / 35.4   280.4 / 3.2   2832.0 / 35.4  4101.7 / 3.2
   u_slice_0>top                             161.4 / 79.3  273.8 / 55.9  6672.2 / 79.3  6784.6 / 55.9
   u_slice_1>top                             163.4 / 76.2  277.6 / 52.6  6674.2 / 76.2  6788.4 / 52.6
   u_slice_2>top                             163.6 / 78.1  276.3 / 55.7  6649.3 / 78.1  6780.0 / 55.7
   u_slice_3>top                             162.4 / 81.2  275.9 / 57.2  6541.5 / 81.2  6640.5 / 57.2
   u_slice_4>top                             168.2 / 70.2  278.1 / 45.9  6468.2 / 70.2  6564.1 / 45.9
   u_slice_5>top                             171.5 / 80.0  282.3 / 51.3  6405.2 / 80.0  6485.6 / 51.3
   u_slice_6>top                             169.4 / 82.3  278.2 / 55.9  6424.8 / 82.3  6599.6 / 55.9
   u_slice_7>top                             173.7 / 72.5  282.3 / 48.6  6454.0 / 72.5  6650.5 / 48.6
   top                                       5.3 / 0.4     168.5 / 3.1   836.9 / 19.2   863.0 / 3.1
   =============  ================  =======  ============  ============  =============  =============

In ``func``, and for hold in ``shift``, every instance shows the same slack,
since those paths start and end on the slice's own tree. Setup in ``shift``
lies below the slice's own figure (+6,500.4 ps in its sign-off) and falls from
the south pair to the north one, so paths from the top into the slices set it;
those paths were not read one by one. Flat timing counts the chip's port budgets
from the register nearest the mean arrival over every sink, the slices'
included, and the top's sign-off from the one nearest the mean over the top's
own registers, which on the routed top lies about 10 ps earlier (r18). At the
ECO's earlier setup margin of 5 ps the top's stripe inputs read -3.1 ps in flat
timing (run record r18, section Flat timing); the ECO keeps 15 ps at SS on the
top alone, and the top's worst setup reads +5.3 ps flat in r20 (+15.0 ps in
the top's sign-off). The slice's constraint set is not
involved.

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

.. table:: The core clock's sinks through the hierarchy, flat (r20, ``make flat-timing``)

   ==============================================  ===============  ===============
   figure                                          SS               FF
   ==============================================  ===============  ===============
   insertion delay, ``clk`` pin to latest sink     519.9            334.2
   skew over every sink, the AXI registers in      75.0             73.4
   (limit 100)
   sinks on ``core_clk``, late / early             75.0 / 70.5      66.1 / 60.5
   sinks on ``axi_clk``, late / early              7.6 / 6.7        6.6 / 5.4
   divider's register, arrival late / early        107.6 / 94.5     62.1 / 54.3
   its own paths, worst setup / hold               192.8 / 86.9     469.5 / 37.1
   ==============================================  ===============  ===============

There are 42,432 sinks on ``core_clk`` and 222 on ``axi_clk``. The latest sink
at both corners is a counter register (``u_counters.u_errors.middle_q[6]``);
the earliest at SS is a station's register
(``u_station_6.slice_ctl_repair_enable``) and at FF an AXI register
(``u_register_port.wdata_q[1]``). r15, the top before the rebuild, read
88.2 ps at SS and 102.5 ps at FF, the AXI registers then before every core
register at FF. Inside the slice, the tree of runs r18 and r20 spreads 23.0 ps
at SS against the slice's budget of 40 ps, with 203.9 ps from the slice's clock
pin (the slice's sign-off).

The AXI registers' clock passes a tap of the trunk, the divider's register, its
bypass gate and the AXI tree, which are cells and shrink more from SS to FF than
the trunk's wires. The top's ECO stage therefore swaps cells of that shared path
between LVT and RVT, in either direction, where the swap lowers the larger
corner's span, judged from the moves measured at SS and at FF
(``flow/top/eco_clock_axi.tcl``): on r20's routed top the spans were 73.9 ps
at SS and 81.1 ps at FF before the swaps; the divider's clock buffer
(``trunk_divider``) went to RVT (73.9 ps predicted at SS and 73.4 ps at FF,
73.4 ps at FF as timed in the ECO), and the six other cells were left (the
divider's register to RVT would have taken SS to 92.1 ps). The AXI registers
then sit late in the core registers' spread at SS (501 to 509 ps against 446
to 520 ps), which costs the AXI-to-core paths setup at SS; the ECO's setup step
after it repairs what falls under 15 ps.

The divider register's output net carries only the AXI clock's way and the
register's own toggle: the route stage puts every other load of that net (the
end of top chain 55) behind a buffer beside the register, and the repair
sessions leave the nets from the register to the AXI clock's root cell alone
(``flow/top/hold_eco.tcl``).

The top's register trees hang below the trunk (``flow/top/clock_trunk.tcl``):
leaf buffers that the tree builder left far from any net of the right arrival
get a chain of delay buffers of their own from the trunk's nearest pair buffer,
and the clock stage stops if any clock pin ends up behind another gate than the
tree builder put it (``flow/top/clock_gates.tcl``).

Scan
----

Every register is a scan flop and the design is full scan. Each slice has six
chains, on ``scan_in[5:0]`` and ``scan_out[5:0]`` of the slice, which the chip
brings out as ``scan_in[6k+m]`` and ``scan_out[6k+m]`` for chain m of slice k;
the top has eight chains on ``scan_in[55:48]`` and ``scan_out[55:48]``. All 56
chains have their own pins on the south edge. The slice's chains hold 743, 743, 743, 743, 743 and 740
flops (r20, the slice's floorplan check); the top's eight chains hold 223 to 959
(r20). ``make scan-shift`` flushes every chain of the slice and of the chip on
the routed netlists (r20: 56 chains of 223 to 959). In a scan session ``test_mode`` is 1,
and ``scan_en`` is 1 for the shift edges and 0 for the capture edge; the divider
is bypassed, the root gates are open and the reset synchronizers are held
deasserted.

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
   VDD     0.129 (r20)            0.952 (r20)            1.081 (r20)                    2.5
   VSS     0.135 (r20)            0.942 (r20)            1.077 (r20)                    2.5
   ======  =====================  =====================  =============================  =====

The SRAMs' 2.0 mW each is the sign-off's ``power.macro_mw``; the SRAMs' view has
no power figures, so every drop is an estimate.

Idle against full load (``make idle-power``): the routed netlists of both levels
are simulated without delays over a window of 400 cycles at full load (one
stripe streaming at 512 pixels per cycle) and over a window with the sequencer
and loader idle, from the same start; the switching of each window is read by
the timer at TT with typical parasitics. Standard cells only; the SRAMs' power
is left out, since their view carries no figures for it. Run r20: idle
5.749 mW against 220.780 mW at full load, 2.60% (limit 15%; r19 2.55%; run
r15, the top before the rebuild: 1.93%). The check's runs start every register at 0:
four-state simulation starts the divider, which has no reset, at X, and the
AXI domain could then not be reset before the core reset ended. The slice's
root gate closes while the sequencer and the loader are idle, so the slices'
trees stop.

Threshold-voltage share (``make vt-share``, SLVT at most 25% of cells on each
level and as placed): slice 12.94% (r20's routed netlist), top 0% (r20:
25,637 RVT and 9,224 LVT cells of 34,861), 11.18% as placed over the eight
slices and the top (r20, 256,549 cells).

Latency and throughput
----------------------

The chip takes one row slot of 512 pixels per cycle and returns it after 9
cycles plus its row's time shift; the slice's part is 7 cycles plus the shift
(bench ``test=workload``, in CI).

Known weaknesses and open items
-------------------------------

There is no open item: ``signoff/pending`` is empty at release 1.1.

Known weaknesses, each with its figure:

- Every slack and power figure that touches an SRAM rests on the typical-only
  fakeram view, with a 10% derate at every corner: the slice's hold at FF
  (+3.2 ps, r20) is on an SRAM input.
- Hold at the top has little room: +0.4 ps at SS in ``func`` on
  ``s_axi_rdata[8]`` against the forwarded AXI clock, and +3.6 ps at FF in both
  modes (r20, the top's sign-off; flat timing +0.4 ps at SS and +3.1 ps at FF).
- The top's tree is the tree builder's below an own trunk, set by script from
  arrivals at SS on placement parasitics; the divider's tap rests on an
  estimate that puts the AXI registers about 108 ps after the core registers'
  mean (r18: 651 against 543 ps at placement), while routed, before the ECO,
  they came inside the core registers' spread (r20: 483 to 491 ps against 446
  to 520 ps at SS). The ECO step above corrects the AXI registers' arrival
  after routing, but only by threshold-voltage swaps on the shared path: seven
  cells there, one taken in r20.
- The top's registers were balanced to the slices' sinks on placement
  parasitics and came about 10 ps before them routed, so the chip's port
  budgets (flat) and the top's (sign-off) count from references about 10 ps
  apart; the ECO's setup margin of 15 ps covers the difference (+5.3 ps flat,
  r20).
- Below the trunk's first stage the register trees part at once, so 5% OCV
  falls on nearly the whole clock path of any two registers: the stripe pixel
  inputs need delay cells at both corners (about 4,800 in r16c's repair, most
  in the south strip, where detailed routing is slowest).
- The timing ECO after detailed routing only swaps cells between RVT and LVT
  and clock leaves to RVT; a larger miss needs cells resized and nets rerouted,
  for which the flow has no stage.
- Slew at SS is met with 32.8 ps of room: 287.2 ps at worst against 320 ps on
  the routed top (r20). The repair before detailed routing aims at 192 ps on
  the global routes and leaves 71 pins above that, at most 240.5 ps; of the ten
  worst, which the step lists, eight are slice inputs, one is an output buffer
  of the top and one a logic cell's output.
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
- The chip's bench's longest stripe has 12,291 slots (``test=long_stripes``),
  so in the sign-off's bench and gate-level runs the upper 12-bit halves of
  the sequencer's remaining-slot count and slot counter count only from 0 to
  3. The sequencer's unit bench (``make unit-benches``) runs stripes of
  2^24 - 1 and 2^23 slots and checks its outputs at every edge, on the RTL
  only: a fault that shows only from 16,384 slots is seen there and by no
  chip-level or gate-level run.
