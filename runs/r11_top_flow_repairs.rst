Top with the repairs folded into the flow
==========================================

``make slice-final``, then ``make top-final`` from the floorplan on, with the
fixes below: the repairs that the ECO stage of r09 had made after routing now
run before detailed routing, and the top grid is denser. The run stopped in
detailed routing, which did not converge (r11); no top layout of this pass was
signed off, and the top's sign-off figures stay those of r09a.

Slice under the frozen budgets. ``make slice-final`` with the budget file among
the stages' inputs synthesized the slice again to the same netlist
(``1_2_yosys.v`` byte for byte), rebuilt its tree to the same database
(``4_cts.odb`` has the hash that the routing stage of r06 had recorded), so
routing did not run again and ``6_final.odb`` came out identical to r06's. The
layout of r06 is therefore the one that ``make`` builds under the frozen
budgets, and its views are unchanged.

Static drop at the top. The sign-off's own analysis script of r09a, run again
on that layout with the grid rebuilt in place (``pdngen -ripup``, the new grid,
its M9 pins as sources), gave:

.. table:: Static drop on VDD of the r09 layout, by grid

   ====  ==============================================================  ======
   grid  straps                                                          drop
   ====  ==============================================================  ======
   p0    as built: M7 0.544 um every 21.6 um, M8 and M9 1.6 every 43.2   3.91%
   p1    M8 and M9 2.0 um every 21.6 um                                  2.35%
   p2    p1, and M7 every 5.4 um over the slices                         1.30%
   p3    p2 with M8 and M9 every 10.8 um                                 0.76%
   ====  ==============================================================  ======

The worst node was the slices' own pin node in every case; cells in the
channels between the slices saw 2.7% with the old grid, so the drop was in
the M7 and M8 straps that feed the slices, not in the slices. M7 is at its
widest (the technology LEF allows 0.544 um), so it can only be denser; no top
signal crossed a slice on M7 in r09a (0 of 90,271 um of M7), so the extra M7
straps stand over the slices only. flow/top/pdn.tcl now builds p3.

Slew at global routing. On the r09 layout, the worst slew pin of sign-off
(``u_station_0.slice_in_pixels[163]``, an INVx1 driving 77 um of the stripe bus
to the station) read 405 ps from the global routes and 546 ps extracted; 26 pins
were over 320 ps from the global routes against 208 extracted. The flow's
design repair now has SLEW_MARGIN = 40 and CAP_MARGIN = 20 (flow/top/backend.mk),
and the SS session after global routing repairs slew and capacitance with the
same margin.

Divider bypass. ``balance_bypass_clock`` (flow/top/clock_balance.tcl) runs in
the tree stage after the divider's own balance. On the tree of r09 it moved the
bypass input from 1,086 ps to 334 ps and removed the 20 buffers; in r11::

   bypass balance: _21573_/A1 at 1193.0 ps, functional input at 463.6 ps, core 721.5 ps, AXI 742.5 ps, target 442.6 ps
   bypass balance: moved from delaynet_67_core_clk to delaynet_69_core_clk
   bypass balance: 23 buffers without a load removed, bypass input now at 449.9 ps

Repairs after global routing, one mode and corner a session
(flow/top/hold_eco.tcl). Tried on the r09 database first:

- slew, setup and hold repaired in one round left hold at -21.9 ps at SS on the
  stripe inputs (``u_input_stage.slot_pixels``), since the hold repair timed the
  slew buffers' new nets before they had routes; with hold in a round of its
  own after the incremental routing, +13.0 ps.
- at FF one hold round left two stripe inputs at -17.5 and -13.7 ps once the
  buffers were legalised and routed; the round now repeats (a second round
  reached +10.0 ps in r11).
- in shift, ``s_axi_aclk`` missed hold by 23.8 ps at SS and 47.6 ps at FF: the
  port's path is clock network, which the repair leaves alone.
  ``insert_buffer`` stopped in the placer (SIGFPE in ``pointOffMacro``), so
  delay cells (HB1xp67) go in front of the port by hand, and the resizer
  refused to work after them (EST-0104), so they come last in the session.

.. table:: Repairs after global routing in r11, GRT parasitics

   ==========  ================================  ================================
   session     before                            after
   ==========  ================================  ================================
   func SS     setup -27.9, hold -28.6 ps        setup +15.3, hold +12.1 ps
               (213 slew buffers, 218 cells)
   shift SS    hold -24.0 ps                     +11.6 ps (1 delay cell at the port)
   shift FF    hold -26.1 ps                     +10.3 ps (3 delay cells)
   func FF     hold -16.2 ps                     +10.0 ps (175 cells, two rounds)
   ==========  ================================  ================================

Die and mirror symmetry. The die is now 509.76 um wide, 1,180 steps of the
slices' 0.432 um grid in x, and flow/top/macros.tcl places each east slice as
the mirror image of its west partner. The placed top: pairs 43.2 and 43.2 um
from the die's middle; ``make top-check`` on 3_place.odb passed (11,084 checks).

Top floorplan check on routed databases. The routing-layer part now reads each
signal wire with the wire decoder (paths, junctions and vias). On the routed top
of r09a it read 36,183 routed nets and passed that part; on the same database
with one M8 segment added to ``slot_pixels[163]`` (tests/cases/top_check_bad_m8.tcl)
it failed::

   FAIL: net slot_pixels\[163\] is routed on M8
   check_top_floorplan: 167634 passed, 5 failed

(the other four failures are r09a's pairs, 0.24 um off mirror symmetry).

ECO routing. In the ECO routing step of r09b, track assignment handled 161,340
vertical wires against 155,448 in the original routing: the router took every
net again and met its own old wires. The step now removes every signal wire and
routes along the guides that each step kept up to date. It was not run again
in this pass.

Detailed routing of r11
-----------------------

Global routing ended without overflow (1,077,134 um, against 1,082,228 in r09).
The flow's repair at global routing, with the 40% slew margin, inserted 1,479
buffers in 777 nets, where r09's had inserted 173 in 120; the SS session then
added 213 more for 188 slew misses at that margin, and the hold sessions 230.
The database entered detailed routing with 47,008 instances (45,350 in r09)
and 465,275 guides (406,011). The busiest 10 um bins, at the spine's foot, stood
at 89 to 91% cell area in both runs.

.. table:: Markers after each pass of detailed routing (r09 on 8 threads, r11 on 12)

   ======  ========  ========  ========  ========  ========  ========
   run     pass 0    pass 1    pass 2    pass 3    pass 4    pass 5
   ======  ========  ========  ========  ========  ========  ========
   r09     12,946    3,441     2,959     297       94        18
   r11     23,974    11,445    11,229    7,126     6,219     5,532
   ======  ========  ========  ========  ========  ========  ========

Pass 3 of r11 left, by rule and layer (the tool's own table)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    382      0    379      0     29      0     48      0
   EOL                  0     46      0    214      0    195      0    152      0     13      0     22
   Metal Spacing        0     49      0    257      0     99      0    137      0     11      0     22
   Short                0    203     40    807     27    454     16    281      3     50      3     24
   eolKeepOut           0    201      0    662      0   1315      0    756      0    105      0     69

Each pass took 25 to 40 minutes and removed fewer than a thousand markers from
pass 2 on. The router's marker file after its sixth pass (5,532 markers) puts
5,221 of them in the south strip and 310 in the spine, and 5,226 in four 10 um
bins at the two corners where the spine meets the south strip (x = 210 to 230
and 280 to 300 um, y = 10 to 30 um)::

   (210, 10) 1385   (290, 10) 1288   (210, 20) 1259   (290, 20) 934

Those are the bins where the stripe wires turn from the south pins into the
spine's foot, and the densest of the die (89 to 92% cell area in both r09 and
r11). The run was stopped there.

The slew buffers are not the main cause. A trial from the same tree with a 20%
margin (r11x, the same steps run by hand in a folder of its own) inserted 606
buffers at global routing instead of 1,479, met the same slack in its repair
sessions (setup +15.3 ps, hold +9.9 ps at FF), and still left 21,936 markers
after pass 0 (r11: 23,974; r09: 12,946)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1429    196   3320     61    673     38    910      4    109      8     37
   eolKeepOut           0   1998      0   1902      0   2245      0    813      0    117      0     18

Two more trials on r11's own routing input (``5_1_grt.odb``), the first pass
of detailed routing alone:

- with the grid of r09 rebuilt in its place (``pdngen -ripup``, the old
  flow/top/pdn.tcl): 24,102 markers (r11y), against 23,974 with the new grid,
  so the denser grid is not the cause;
- on 8 threads instead of 12: the same counts at 50% and 60% of the pass
  (10,100 and 10,104), so the thread count is not the cause either; that run
  was stopped there.

The south pins stand where they stood in r09 (the same count in every 10 um of
the edge, within four), and the cell density of the busiest bins did not
change. What remains is the placement and the tree of the new run, that is
which cells stand in those bins and how their pins face the turning wires; it
was not traced in this pass. What serves in any case is room at the two
corners: a density limit there (soft or partial placement blockages) before
the tree, so that the stripe bus's turn keeps its tracks; each candidate to be
judged by the router's first pass (25 minutes here) rather than by global
routing, which had no overflow in any of the runs.
