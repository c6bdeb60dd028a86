Rebuild of both levels
======================

Run r18 is ``make signoff`` in a clone of the repository with an empty
``build/`` of its own, 8 jobs, as the release will be run. It is recorded here
as far as it went: the slice is routed and signed off, the top is not routed.
Beside it, r15e takes r15's routed top through the ECO stage of commit ca6cffd
to judge the new step for the AXI registers' clock.

Course of the run
-----------------

The clone's checkout moved while the run went on; each move is stated with
what it changed in the stages' inputs. Stages rerun when the content of their
inputs changes, so a move that touches no input of a finished stage leaves it
standing.

.. table:: Checkouts and stages

   =========================  ========  ===============================================================================
   time (UTC, 2026-12-26)     commit    what happened
   =========================  ========  ===============================================================================
   14:06                      a31158e   ``make signoff`` started; slice layout done in 4,866 s (synthesis to GDS)
   about 15:30                a31158e   slice sign-off missed setup by 4.3 ps at SS on one path (``u_select.select_link[21]``
                                        to ``u_scoreboard.grant_repaired_groups[2]``)
   15:48                      8e8234b   the slice's ECO also repairs setup; the slice's final stage ran again (13 swaps,
                                        +10.8 ps); its views came out byte-identical, so no top stage was affected
   16:46, 17:00               31e78df,  figures recorded, hand-off views committed: no stage input changed
                              a41d079
   15:27 to 17:35             \-        top: synthesis, floorplan, placement, clock tree (the divider on the trunk's
                                        earliest tap), global routing, repair sessions (setup +10.2 ps at SS, hold
                                        +24.2 ps at SS and +10.0 ps at FF, 5,095 cells in the two-corner session),
                                        detailed routing from about 16:30; stopped at the session's end in its third pass
   18:03 to 18:05             476a697   resumed; ``make signoff`` in two lanes; the repair sessions and detailed routing
                                        ran again (one stage)
   18:05 to 18:30             476a697   slice lane: ``make slice-handoff`` (up to date), slice sign-off SIGNOFF PASS
                                        (30 checks, 1,500 s); the slice's floorplan check failed on
                                        utilization, since the step judged the routed database (55.49%) against
                                        placement's band (fixed in f0abfa8; 53.95% on the placed database)
   18:30 to 21:31             476a697   top detailed routing, stopped after its ninth pass (below)
   =========================  ========  ===============================================================================

Slice
-----

Signed off twice on the same layout: SIGNOFF PASS with 28 checks and
``--record`` (session of 2026-12-26, before the views' ``[[rebuilt]]``
entries), and SIGNOFF PASS with 30 checks in the run's slice lane (the views
compared with the committed ones among them). Setup +10.8 ps at SS, hold
+3.2 ps at FF on an SRAM input (estimate), tree skew 23.0 ps against 40,
203.9 ps from the clock pin, 55.5% routed, IR drop 0.129% (VDD) and 0.135%
(VSS), scan chains of 743, 743, 743, 743, 743 and 740 flops. SLVT share of the
routed netlist 12.94% (``make vt-share`` on it).

Top detailed routing
--------------------

Markers after each pass, with r14's routing (the layout of r15) beside it:

.. table:: Detailed routing markers by pass

   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   run    0       1       2       3       4       5       6       7       8
   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   r18    21,591  7,683   6,424   3,138   2,704   2,453   2,315   2,267   2,250
   r14    15,395  3,503   2,378   264     105     59      6       6       1
   =====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Passes 5 to 8 took 14 to 24 minutes each on about 1.5 cores: the markers sat in
a few tiles. It was stopped. The router's report after pass 5 places 2,450 of
2,453 markers in two windows at the foot of the spine, within 10 um of its
edges where the south strip meets the two lowest slices: x 214 to 222 um beside
``u_slice_0`` (east edge at 211.68 um) and x 287 to 295 um beside ``u_slice_1``
(west edge at 298.08 um), y 26 to 38 um (the slices start at 29.95 um). By type
909 end-of-line keep-outs, 905 shorts, 239 cut spacings and 180 metal spacings;
by layer mostly M3, M4 and M5; 1,111 of the west window's net entries are the
stripe bus ``slot_pixels`` from the input stage to the stations, 135
``slice_in_pixels``, and a clock leaf of ``u_root_gate_0`` among the rest. This
is where r11's routing stalled too.

What does not differ from r14 there (scripts in a scratch folder on r18's
repaired database and r14's):

- cell area in a window of 32 x 24 um at each corner: 50.0% and 50.4% of the
  free area in r18, 50.3% and 49.9% in r14, with 30 and 36 um2 of delay cells
  against 29 and 28;
- cells, pins and nets in 19 x 10 um at each corner: 426 and 501 cells, 1,472
  and 1,575 pins, 194 and 236 ``slot_pixels`` nets in r18 against 445 and 487,
  1,521 and 1,580, 208 and 235 in r14; 20 slice pins each;
- a fresh global route of each repaired database with the platform's settings
  (25% off every layer): no overflow on any layer in either, 15.24% and 15.19%
  usage.

So the global router sees room at the two corners that the detailed router
cannot use, at the same density as a layout that routed. The
difference lies in the guides that detailed routing reads.

Two trials ran on a copy of r18's repaired ``5_1_grt.odb`` in a scratch folder,
each a fresh ``global_route`` with the platform's settings (25% off every
layer, 30 congestion iterations) and then ``detailed_route`` with the flow's
arguments:

- Without any other change the global route ends with no overflow, and the
  router's first pass gave 1,462 markers at 20%, 3,068 at 40% and 5,368 at 80%,
  against 4,100, 8,724 and 15,245 for r18's own first pass on the guides that
  the repair sessions left. Those guides number 1,561,147 boxes on 39,093
  nets; the fresh route's 391,490. The repair sessions reroute the nets that
  they change incrementally, round by round, nine sessions in all. The first pass ended with 10,121
  markers (r18: 21,591; r14: 15,395).
- With the global router's capacity also lowered by 60% on M2 to M5 in the
  two windows, the router warned of capacity underflow and ran 48 overflow
  iterations without clearing the overflow that the lower capacity made; it
  was stopped.

The flow therefore routes every net afresh after the repair sessions, with
the platform's settings, and stops on any overflow
(``flow/top/global_reroute.tcl``, commit 2a71c58). The run went on from the
route stage at that commit (section Restart).

Restart
-------

At 22:28 the clone's checkout moved to commit 2a71c58 and
``SIGNOFF_FLAGS='--release --record' make signoff`` started again, so that the
route stage (repair sessions, the fresh global route, detailed routing) and
every later stage run from the committed flow, and both sign-offs apply the
release bars. signoff refused the slice's sign-off at once, since a release
compares figures with the record and cannot write it (SIGNOFF ERROR), and the
slice's floorplan check failed as above; both are fixed in the flow at commit
f0abfa8, which runs the release with ``--release`` alone. The top's repair
sessions and the fresh global route ran (no overflow), and detailed routing
started at about 23:00 on 391,490 guide boxes. It converged: 10,121, 1,734,
1,005, 46, 11, 10, 10 and 0 markers after eight passes, 1 hour 9 minutes.

The ECO stage then ran. Its measure of the clock's sinks on the routed top
(the top's extraction and the routed slice's own arrivals):

.. table:: The core clock's sinks on r18's routed top, ECO estimate, ps

   ======  ==============  ==============  ==============  ==============  =====
   corner  core late       core early      AXI late        AXI early       span
   ======  ==============  ==============  ==============  ==============  =====
   SS      445.6 to 606.4  387.6 to 532.3  474.2 to 481.6  408.3 to 414.7  160.9
   FF      269.9 to 401.4  234.7 to 352.7  247.0 to 254.3  213.1 to 218.9  154.4
   ======  ==============  ==============  ==============  ==============  =====

No swap on the AXI clock's path could lower the larger span, so none was
taken. The core registers alone spread 161 ps at SS, and the latest, 606.4 ps,
passes the insertion limit of 595 ps: the latest sinks are the top's counter
registers (``u_counters.row_q``, ``repaired_q``, ``dead_q``, ``error_q``) at
604 to 606 ps, where the top's registers lie at 455 ps (5%), 475 ps (median)
and 527 ps (95%) and the slices' clock pins at 283 to 298 ps. The clock stage's
placement estimate had shown the same tail (core registers up to 698 ps with a
mean of 552 ps, against 592 and 547 ps in r14). The cause is not yet traced. The
ECO's setup step found nothing under 5 ps (+11.1 ps at SS). The run was left
in the ECO stage at the end of the session.

AXI clock ECO on r15 (r15e)
---------------------------

r15's routed top (``5_route.odb``) through the ECO stage of commit ca6cffd, run
by its recipe with the paths set to a scratch folder. The routed slice alone
(r06's, as r15 used it) reads 114.4 to 147.7 ps late and 99.5 to 129.2 ps
early from its clock port at FF with 10 ps at the port, 162.5 to 212.2 ps and
140.3 to 184.7 ps at SS. The stage's estimate of the spans before the swaps,
against flat timing of r15:

.. table:: Spans over every core and AXI sink, ps

   ==========================  =====  =====
   figure                      SS     FF
   ==========================  =====  =====
   ECO estimate, before        92.8   102.7
   flat timing of r15          88.2   102.5
   ECO estimate, after         92.8   87.0
   ECO as timed, after         92.8   86.9
   flat timing of r15e         89.6   86.7
   ==========================  =====  =====

The moves of each LVT cell on the AXI registers' shared clock path, measured
alone at each corner:

.. table:: Moves of the AXI registers, late / early, ps

   ========================================  ===========  ===========  =======
   cell                                      SS           FF           taken
   ========================================  ===========  ===========  =======
   ``trunk_divider`` (BUFx4)                 15.9 / 13.9  6.6 / 5.8    yes
   ``u_clock_divider.divide_q`` (SDFHx1)     27.0 / 23.9  9.0 / 7.9    yes
   ``clkbuf_regs_9_axi_clk`` (BUFx8)         8.9 / 7.9    2.9 / 2.6    no, SS would reach 98.4
   ``clkbuf_0_net4295_regs`` (BUFx8)         8.3 / 7.4    2.6 / 2.3    no, SS would reach 97.8
   ========================================  ===========  ===========  =======

After the two swaps the setup step swapped 252 cells (-68.7 to +5.0 ps at SS,
as on r15), hold in func 2 cells (+3.4 ps at FF), hold in shift none; check
sessions: +5.1 ps setup at SS, +3.5 ps hold at SS in func, +838.8 ps setup and
+3.8 ps hold in shift. Flat timing of r15e (the top's netlist written from the
ECO's database, its extraction for SS and FF, r13's sign-off SPEF of the slice)
passes every group in both modes at SS and FF, with insertion 510.5 ps at SS
and 335.2 ps at FF, and skew 89.6 ps at SS and 86.7 ps at FF. The AXI
registers now reach 510.5 ps at SS, against the latest core sink at 513.7 ps
in the ECO's estimate. r15e was not finished or signed off: it is a layout of
the RTL before the hold stage.
