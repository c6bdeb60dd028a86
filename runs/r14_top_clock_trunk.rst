Top with its own clock trunk
============================

``make top-final`` from the tree stage on (flow of commit 48b5a36, placement
of r12, slice views of r06), then ``signoff run signoff/dce_top.toml --record``
and the project's own checks on the routed chip.

Why
---

In r12 the tree builder drove the eight root gates from one root buffer beside
the ``clk`` pin through about eight stages spread over the die, and hung each
slice's clock pin two buffers behind its gate. At SS on placement parasitics
the slices' clock pins came at 417 to 448 ps and the top's registers at 613 to
736 ps; flat, with extracted parasitics, the core clock reached its latest
register at 681.5 ps against 595, and the counters' leaves came late enough
that hold from the stations' statistics to the counters missed by 16.7 ps at
FF (run record r12). Trial r12t showed what a trunk of the specification's
shape gives on that tree.

The clock stage
---------------

The tree builder now runs without a hook of its own, and two sessions follow
it (``flow/top_backend.mk``):

- ``flow/top/clock_stage.tcl``, in a session of SS alone with the functional
  constraints, builds the trunk (``flow/top/clock_trunk.tcl``): a BUFx16f chain
  from the ``clk`` pin up the middle of the spine every 125 um to its centre,
  one buffer for its south and one for its north half, one buffer per slice
  pair whose net carries the pair's two root gates, and each slice's clock pin
  straight on its gate's output. The rest of the built tree hangs on the
  trunk's first stage. The register trees' delay chains are then shortened to
  the slices' mean sink arrival (the mean slice pin plus the mean of the
  slice's Liberty ``min_clock_tree_path`` and ``max_clock_tree_path``, 146.1
  and 200.5 ps), the input stage's two clock gates and the late leaf buffers
  move in rounds to earlier tree nets, the divider's register gets a buffer of
  its own on the pin's net, the divider's bypass input is balanced as before,
  and the leaves are balanced once more.
- ``flow/top/clock_sdc.tcl``, with the slow and fast corners as the later
  stages have them, reads the flow's constraints against the balanced tree and
  writes them for those stages, so that the port delays count from a register
  at the mean arrival.

Attempts that were stopped
--------------------------

Three attempts preceded the run, each stopped at the stage where it showed its
fault:

- The balance inside the tree builder's own session read every clock arrival
  80 to 90 ps later than a session of SS alone on the same tree (root gates at
  399 ps against 317 ps); the cause was not traced (a session with both corners
  loaded on r12's tree read the same figures as one with SS alone). The leaf
  balance, estimated again only between rounds, then hung 60 leaf buffers on
  one delay buffer's net and put their registers at up to 1,398 ps. The
  balance moved to its own session, and a net now takes at most three moved
  inputs a round, a move must at least halve its registers' error, and a
  driver moves at most twice.
- With the balance out of the builder's session, the builder's constraints
  were those of placement, with ideal clocks, so the ports counted from time
  zero: global routing found 2,123 setup misses of up to -501 ps at the stripe
  and beam ports and was stopped. ``clock_sdc.tcl`` followed.
- Global routing of the corrected tree found 2,859 hold misses at FF, 2,048 of
  them on the stripe pixel inputs (-57.8 ps at FF on placement parasitics).
  Their capture registers sit at the mean arrival, as balanced, and their
  clock paths part from the reference register's right after the trunk's
  first stage, so 5% OCV on the separate parts comes to some 26 ps at FF and
  the clock skew in the hold check to 52 ps. A trial that clocked the two
  input gates 50 ps ahead moved the misses one stage on (stripe inputs -29.6
  ps, capture registers to the stations -65.9 ps on 174 endpoints) and was not
  taken. The run leaves these misses to the flow's hold repair, which put two
  delay cells (HB4xp67) on 1,995 of the inputs and one on the other 53, 4,043
  in the south strip (counted on ``5_1_grt.odb``).

Clock arrivals
--------------

.. table:: Clock arrivals at SS, placement parasitics (clock stage log)

   =========================  ============  ============
   pins                       as built      balanced
   =========================  ============  ============
   root gates' clock inputs   296 to 318    293 to 296
   slices' clock pins         417 to 448    361 to 366
   top registers, min to max  608 to 720    495 to 592
   top registers, 5% to 95%   613 to 673    531 to 564
   =========================  ============  ============

The root gates' clock inputs, at 293 to 296 ps, lie over the specification's
clock budget of 250 ps from the pin to each root gate (equal within 20 ps,
which they are), and the slices' pins, at 361 to 366 ps, over the 300 ps that
the budget gives to the gates' outputs; the slice's own tree, at 146 to 200 ps
against 220, keeps the total inside the 520 ps insertion budget (509.1 ps flat
with extracted parasitics, below). The AXI registers' mean arrival comes
60 ps after the core registers' (r12: 46 ps): the divider's buffer switches at some 40 ps, and the target, 38.5 ps,
lies before the trunk's first stage.

Global routing and the repair sessions
--------------------------------------

Global routing ended without overflow (1,020,394 um; r12: 1,030,896). Its
repair with the 40% slew margin inserted 1,010 buffers in 488 nets (r12: 4,656
in 1,831), and its two-corner timing repair mended 9 setup endpoints and
worked through the 2,859 hold misses at FF, leaving -5.3 ps on one scan input
(``RSZ-0064``). The database then held 5,457 hold cells. The repair sessions
after global routing (global-route parasitics, one mode and corner a
session)::

   hold_eco func slow after: setup WNS 22.5 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps     (135 instances added)
   hold_eco shift slow after: setup WNS 835.6 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps   (49, 1 delay cell before s_axi_aclk)
   hold_eco shift fast after: setup WNS 862.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps   (50, 4 delay cells)
   hold_eco func fast after: setup WNS 165.5 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps    (803 instances added)

Detailed routing converged in twelve passes and 1 hour 57 minutes on 12
threads (peak 27.9 GB), against eight passes and 65 minutes in r12:

.. table:: Markers after each pass of detailed routing

   ======  ======  ======  ======  ======  ======  ======  ======  ======  =======
   run     pass 0  pass 1  pass 2  pass 3  pass 4  pass 5  pass 6  pass 7  last
   ======  ======  ======  ======  ======  ======  ======  ======  ======  =======
   r12     10,602  1,737   1,221   48      5       4       4       0
   r14     15,395  3,503   2,378   264     105     59      6       6       0 (11)
   ======  ======  ======  ======  ======  ======  ======  ======  ======  =======

r14's passes 8 to 10 left one marker each and pass 11 none. The 4,043 delay
cells on the stripe inputs in the south strip are the likely cause of the
longer routing; where the markers stood was not drawn.

Filling, finishing and GDS followed without a change to the stage. The layout
picture, ``doc/images/dce_top_routed.png``, is the flow's own final report
picture of r14, scaled as in r12.

Sign-off of r14
---------------

``signoff run signoff/dce_top.toml -j 12 --record`` on the routed top. Slack
stays open, with different misses from r12's:

.. table:: Misses of the slack check in r14 (extracted parasitics)

   ============  ======  ==========  =========  ====================================================
   check         mode    corner      worst      endpoints and path
   ============  ======  ==========  =========  ====================================================
   setup         func    SS          -68.7 ps   59 (-1.122 ns in all): stripe_valid to u_input_stage.slot_row[3]
   hold          func    FF          -1.4 ps    1: u_input_stage.slot_start to slot_pixels[443]/SI
   hold          shift   FF          -1.4 ps    1: the same
   ============  ======  ==========  =========  ====================================================

Hold at SS and TT, setup in shift and the output checks pass; the hold misses
of r12 from the stations' statistics to the counters are gone. The worst setup
path (sign-off's report) leaves the reference register at 470.1 ps, takes the
445 ps budget, and then runs through two HB4xp67 hold cells of 105.0 and
153.6 ps at SS to a register of the input gate's tree clocked at 436.9 ps.
Neither hold cell is in the global routing's own database
(``5_1_grt_flow.odb``), so the repair sessions at FF put them there, after the
session at SS had left setup at +22.5 ps; no session checks setup at SS after
the FF sessions.

The run ends::

   SIGNOFF OPEN dce_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

with ``levels`` passing on the slice's run r13, DRC passing on its 480 windows
(345,641 markers lie in the 19 rules that the sign-off does not judge), LVS,
slew, the clocks' checks and the static drop passing (0.751% on VDD and 0.732%
on VSS, against 0.938% and 0.895% in r12), and the power figure at 202.6 mW
(r12b: 202.2 mW).

Flat timing (``make flat-timing``, the sign-off's parasitics, each slice
instance on its own SPEF): all eight instances pass in both modes at SS and FF
(inside a slice +6.4 ps setup at SS and +7.2 ps hold at FF; slice to top at
least +147.8 ps setup and +43.9 ps hold, against +144.4 and +11.7 ps in r12).
The top fails as in sign-off (-70.9 ps setup at SS, -1.4 ps hold at FF). The
core clock::

   PASS insertion delay SS: 509.1 ps (limit 595) at u_slice_0/u_buffer.gen_bank[0].gen_sram[0].u_sram.u_macro/clk
   FAIL clock skew SS: 427.1 ps (limit 100) between u_clock_divider.divide_q$_DFF_P_/CLK and u_slice_0/u_buffer.gen_bank[0].gen_sram[0].u_sram.u_macro/clk
   PASS insertion delay FF: 335.2 ps (limit 595) at u_slice_0/u_select.select_own[196]$_DFF_P_/CLK
   FAIL clock skew FF: 288.0 ps (limit 100) between u_clock_divider.divide_q$_DFF_P_/CLK and u_slice_0/u_select.select_own[196]$_DFF_P_/CLK

and, for information (flat timing's own line), the span of every other sink::

   skew, late, without the divider's register    88.2 ps (u_counters.error_pair_row_q[18]$_DFF_P_/CLK to u_slice_0/u_buffer.gen_bank[0].gen_sram[0].u_sram.u_macro/clk)   (SS)
   skew, late, without the divider's register    80.7 ps (u_counters.error_pair_row_q[18]$_DFF_P_/CLK to u_slice_0/u_select.select_own[196]$_DFF_P_/CLK)       (FF)

The divider's register is clocked at 82.0 ps at SS, on its own buffer beside
it, so that the AXI registers meet the core registers' mean arrival. Counted
as a sink of the core clock, as the check counts every register, it keeps the
skew open.

Own checks on the routed chip: the floorplan check with routed nets
(``TOP_ROUTED=1 make top-check``) passed 172,945 checks (38,261 routed signal
nets read); the scan shift flushed every chain of the slice and of the chip
(56 chains of 223 to 926 registers); the SLVT share is 0% at the top (33,788
cells: 24,994 RVT, 8,794 LVT) and 12.74% in the slice; idle power, from
the routed netlists with the sign-off's typical parasitics, is 1.93% of full
load (4.256 of 220.982 mW, standard cells; r12: 4.256 of 220.783). The static drops of both levels add to 0.880% on VDD and 0.867% on VSS
against 2.5% (``make ir-sum``: slice 0.129% and 0.135%, top 0.751% and
0.732%).

What next
---------

The setup miss comes from the order of the repair sessions after global
routing, whose FF sessions add hold cells without a look at setup at SS; a last
session at SS that mends setup without undoing the FF sessions' hold, or an
ECO on the routed database that changes those cells where FF hold has room, is
the next step. The hold miss of 1.4 ps is one scan input.
