Reset repairs and the slice's scan enable: both levels again
============================================================

Run r20 builds both levels from an empty build folder after three repairs of
the top's RTL (commit c590c6a: a COMMAND write whose response an AXI reset
drops reaches the core with the values of its write, write ready after a core
reset, ``stripe_ready`` at R + 2) and the slice's scan enable timed in shift
and carried by its views (commit ca7c0c5). The slice's RTL and flow did not
change. All times are UTC on 2026-12-28.

The slice
---------

``make slice-final`` took 47 minutes (04:32 to 05:19), detailed routing 35 of
them. The slice came out as run r18's: its hand-off views differ from the
committed ones only in the run's name and the new ``scan_en`` lines, and its
sign-off figures equal r18's but for the two below. The views now carry
``scan_en``'s arcs to ``clk`` (hold 22.7 and 30.9 ps, setup 246.6 and 257.9 ps
at SS, rise and fall); every other line of the three Liberty files is
unchanged, which a view written the old way on the same database showed too.

The slice's sign-off with ``--record`` (05:22 to
05:45, 4 threads): ``SIGNOFF PASS dce_slice``, 29 checks. In ``shift`` the
worst setup path is now ``scan_en`` to an SE pin (+6,500.4 ps at SS). Timed
from ``scan_en`` alone in a session of the project's on the sign-off's
parasitics, its hold is +102.2 ps at SS and +63.3 ps at FF (worst SE pin
``u_near_search.near_target[177]``, three buffers from the pin). The record
moved in two figures:

.. table:: The slice's recorded figures that moved

   ==================  =========  =========
   figure              r18        r20
   ==================  =========  =========
   timed_endpoints     19,966     24,421
   exceptions          4          3
   ==================  =========  =========

The top, first route (r20a)
---------------------------

``make top-final`` from synthesis (17,688 cells, 17,708 in r18) ran from
05:21 to 06:45. The repair sessions before detailed routing ended at -0.1 ps
setup at SS and +10.7 ps hold at SS (r19: +9.3 and +20.6); the closing slew
session left 81 pins over 192 ps, at most 249.4 ps. Detailed routing
converged in seven passes (12,086 / 2,271 / 1,486 / 107 / 1 / 1 / 0).

The ECO's check sessions then read -0.6 ps setup and -43.9 ps hold at SS in
``func``, and -1.5 ps hold at SS in ``shift``. The AXI registers' clock
arrived at 666 to 675 ps at SS, against 448 to 520 ps for the core registers
(at FF 332 to 340 against 270 to 333 ps): the route stage's sessions had put
three hold cells and a slew buffer on the divider register's output net, which
drives the scan bypass mux in front of the AXI clock's root cell and also ends
top chain 55 at ``scan_out[55]``. The cells served the chain's hold to the
port and sat on the AXI clock's path as well:

::

   u_clock_divider.divide_q/QN     67.1    156.9
   hold10128 (HB4xp67)            110.1    267.1
   load_slew10103 (BUFx2)          46.5    313.5
   _23035_ (NOR2, bypass mux)      20.4    333.9
   _23036_ (AO21, bypass mux)      90.6    424.5   slew 172.8 ps
   u_clock_divider.u_clock_out     99.9    524.4

The setup miss had a second cause: the ECO's setup step took two buffers of
``stripe_valid`` to LVT (+12.5 ps), and its hold step at FF took them back to
RVT for the input stage's row register.

The top, second route (r20b, commit 7fbe4bf)
--------------------------------------------

The route stage's sessions now leave the three nets from the divider's register
to the AXI clock's root cell alone (``set_dont_touch``), and the top ran again
from its route stage (06:48 to 08:05). The chain's hold cells went behind
``scan_out_buffer_55``, and the sessions ended at -0.5 ps setup and +10.6 ps
hold at SS. Detailed routing took seven passes again (13,116 / 2,665 / 1,725 /
69 / 13 / 13 / 0), beside CI. The ECO's checks read +12.4 ps setup at SS, but
still -37.1 ps hold at SS in ``func`` (``held_toggle_seen`` to ``seen_q``) and
-1.1 ps in ``shift``: the AXI registers came at 604 to 611 ps at SS, since the
untouched output net still carried the chain's wire to the south pin (20.7 fF,
212 ps slew, 131 ps through the register at SS) and the bypass mux's AO21 drove
11.7 fF (102 ps).

::

   trunk_divider/Y                45.7     89.9
   u_clock_divider.divide_q/QN   131.4    221.4   20.7 fF, slew 212.6 ps
   _23035_ (NOR2)                 33.9    255.3
   _23036_ (AO21)                102.2    357.5   11.7 fF, slew 184.9 ps
   u_clock_divider.u_clock_out   103.3    460.8
   AXI tree, four levels         148.3    609.1

The top, third route (r20c) and the release run
-----------------------------------------------

The design session now first moves every load of the divider's output net that
is neither on the clock's way nor the register's own toggle (here
``scan_out_buffer_55/A``) behind a buffer beside the register, made by odb, in
an incremental global route of its own before the session's parasitics
(commits c10b06f, 76da23f and 8793e09; ``insert_buffer`` with a single load
crashed in the detailed placer's legalization, and the buffer made inside the
design step's window stopped the next estimate with EST-0104).

The release run, ``SIGNOFF_FLAGS=--release JOBS=12 make signoff``, started at
08:30 at commit 8793e09 with the top's route stage due. The slice's lane passed beside the top's
layout: the hand-off views equal to the committed ones, ``SIGNOFF PASS
dce_slice`` with the release bars (30 checks, the record check within 2% of
r20's recorded figures) and the placed slice's floorplan check.

The route stage's sessions ended at -0.3 ps setup and +10.9 ps hold at SS (71
pins over 192 ps, at most 240.5 ps at ``u_slice_7/scan_in[5]``; the count is
the report step's count line, and the step prints only the ten worst rows,
which this record and release 1.1's notes had first given as the count).
Detailed routing took eight passes (12,230 / 2,312 / 1,488 / 114 / 17 / 8 /
8 / 0), 08:52 to 09:33. Routed, the AXI registers came at 483 to 491 ps at
SS, inside the core registers' 446 to 520 ps, and at 253 to 260 ps at FF,
before the core registers' 271 to 334 ps (spans 73.9 and 81.1 ps). The
divider's path now reads:

::

   u_clock_divider.divide_q/QN    78.5    (global routes, 3.5 fF)

While the ECO's extraction ran, the AXI clock step was widened to take the
shared cells in both directions (commit ca69916): the measure steps
list the bypass mux and the clock's root cell as RVT cells with an LVT twin,
each moving the AXI registers earlier (AO21 -20.5 ps at SS, -5.6 ps at FF;
``u_clock_out`` -22.5 and -7.2 ps), which this layout did not need. The step
took ``trunk_divider`` to RVT (predicted spans 73.9 ps at SS and 73.4 ps at
FF). The edit landed after the stage's stamp had hashed its inputs (09:33:11)
and before the measure steps read the file (09:34:14), so the stage ran with
the file as commit ca69916 has it while its stamp held the file's earlier
content.

The ECO then swapped 60 cells for setup at SS (+6.1 to +15.0 ps) and 7 for
hold in ``func`` at FF (-1.7 to +3.6 ps); its checks read +15.0 ps setup and
+0.4 ps hold at SS (``s_axi_rdata[8]`` against the forwarded clock), +3.6 ps
hold at FF, and in ``shift`` +14.6 ps hold at SS and +3.6 ps at FF. ``make
top-final`` ended at 09:46.

The first release run went on to the top's sign-off and the project's checks
and ended at 10:52 with ``14 passed, 0 failed``. Since the ECO stage's stamp
did not match the file it had run with, the release run was made again at
commit d3cd793, whose build inputs are those of ca69916.

The release run at commit d3cd793
---------------------------------

``SIGNOFF_FLAGS=--release JOBS=12 make signoff``, 15:03 to 16:05, on the same
build folder: the top's ECO stage and finishing ran again (400 s), and every
other stage was up to date by content. The ECO's database, the final database
and the GDS came out bit for bit as the first release run's (SHA-256 of
``5_4_eco.odb``, ``6_final.odb`` and ``6_final.gds``), and every sign-off
figure of the top equals the first run's but for the RTL simulation's time.
The run ended ``14 passed, 0 failed``.

.. table:: Steps of the release run at d3cd793

   ==================  =======  ===========================================================
   step                seconds  result
   ==================  =======  ===========================================================
   top_layout          400      ECO stage and finishing; 1 clock, 60 setup, 7 hold swaps
   slice_signoff       648      ``SIGNOFF PASS dce_slice``, 30 checks, release bars
   floorplan_slice     4        53.95% at placement; chains 743 x 5 and 740; 4,455 SE pins
   top_signoff         2,166    ``SIGNOFF PASS dce_top``, 30 checks, release bars
   floorplan_top       10       175,117 checks passed
   scan_shift          310      56 chains of 223 to 959 flops flushed
   reset_four_state    248      pass
   reset_routed        156      10 start states
   vt_share            1        slice 12.94%, top 0%, 11.18% as placed (256,549 cells)
   flat_timing         373      pass in both modes at SS and FF
   ir_sum              0        1.081% VDD, 1.077% VSS
   idle_power          920      5.749 of 220.780 mW, 2.60%
   ==================  =======  ===========================================================

.. table:: The top's sign-off, slack in ps (release run at d3cd793)

   ======  ==========  =========  ===========  ==========
   corner  setup func  hold func  setup shift  hold shift
   ======  ==========  =========  ===========  ==========
   SS      +15.0       +0.4       +836.9       +14.6
   TT      +132.5      +4.9       +854.7       +10.0
   FF      +188.3      +3.6       +863.0       +3.6
   ======  ==========  =========  ===========  ==========

The worst setup at SS ends at the capture register of ``stripe_pixels[677]``;
the worst hold at SS is the output ``s_axi_rdata[8]`` against the forwarded
AXI clock. Slew:
287.2 ps at worst at SS (``output4372/A``), 0 pins over in either mode at any
corner. Port skew at SS 21.8 ps on ``core_clk`` and 4.0 ps on ``axi_clk``;
clock slew 30.5 ps at TT. Routing: 0 violations over 39,326 nets; DRC on 480
windows passes. IR 0.952% VDD and 0.942% VSS; power 203.3 mW (193.4 mW of it
the SRAMs' fixed figure); 17,680 cells synthesized, 34,861 placed, cell area
5,678.1 um2, 966,820 um of wire. The record check passed its 22 items within
2%, so ``runs/signoff.csv`` was not changed for the top.

Flat timing (``make flat-timing``): inside the slices +10.8 ps setup at SS
and +3.2 ps hold at FF; slice to top at least +161.4 ps setup and +45.9 ps
hold; the top +5.3 ps setup at SS, +0.4 ps hold at SS and +3.1 ps at FF.
Over the core clock's 42,432 sinks and the AXI clock's 222, skew 75.0 ps at SS
and 73.4 ps at FF, insertion 519.9 ps at SS and 334.2 ps at FF (latest sink
``u_counters.u_errors.middle_q[6]`` at both corners).
