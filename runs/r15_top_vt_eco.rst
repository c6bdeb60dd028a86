Top timing ECO by threshold-voltage swap
========================================

``make top-final`` on r14's routed database, with the new ECO stage between
detailed routing and finishing (flow of commit 3098249), then
``signoff run signoff/dce_top.toml -j 8 --record`` and the project's own checks
on the routed chip. Placement, tree, global and detailed routing are r14's.

Why
---

Sign-off of r14 left the top's slack open: setup -68.7 ps at SS on 59
endpoints from ``stripe_valid`` to the input stage's row register and the
sequencer's timer, through hold cells (HB4xp67, RVT) that the repair
sessions at FF after global routing put on the stripe control path, and hold
-1.4 ps at FF on one scan input (run record r14). The hold cells had room on
the routed wires: in a trial session on sign-off's FF parasitics, with those
cells and the other cells on the missing paths already in LVT, the paths
through the two cells of the worst path kept +41.8 ps and +81.1 ps of hold. The
earlier ECO stage, which rerouted every net and did not converge (r09b), was
not the tool.

What the stage does
-------------------

``flow/top/eco_vt.tcl`` swaps cells for their twins of the other threshold
voltage. ASAP7's RVT and LVT cells have the same outline and pins, so no wire
moves and the stage needs no routing; the top links RVT and LVT only, so the
swaps are between those two. Each step is a session of one mode and corner
(``flow/top_eco.mk``), on the router's database ``5_route.odb``:

- ``setup`` (func, SS) extracts the wires with the platform's rules, then in
  rounds swaps each RVT cell on the data path of every endpoint under 5 ps of
  setup slack for LVT; an endpoint still under 5 ps then gets its register's
  clock leaf buffer in RVT (a few ps later), where every register on that leaf
  keeps 5 ps on the paths that it starts and the endpoint gains.
- ``hold_func`` and ``hold_shift`` (FF) swap, in rounds, the LVT cell nearest
  the endpoint on the data path of each endpoint under 3 ps of hold slack for
  RVT, the launch register included.
- ``check_func`` and ``check_shift`` (SS) only report.

Every session reads the extracted wires before the constraints. The
constraints choose the register that the port budgets count from, the one
nearest the mean clock arrival, as they are read, and sign-off reads them after
its parasitics too. A first trial session that read them before the wires
chose ``u_counters.dead_pair_q[13]`` (430.8 ps at SS) instead of sign-off's
``u_station_1.slice_in_pixels[159]`` (470.1 ps) and read setup as -29.4 ps
where sign-off read -68.7 ps. In the order above the stage's own extraction
read -68.7 ps before any swap, as sign-off did. finishing then takes the
stage's database as its ``6_1_fill.odb``; filling, the final report and the
GDS are the flow's as before.

The stage's sessions on r14's routed top::

   eco_vt setup (func, slow) before: setup WNS -68.7 ps TNS -1122.4 ps, hold WNS 3.5 ps TNS 0.0 ps
   eco_vt setup (func, slow) after data round 1 (248 cells): setup WNS -7.0 ps TNS -17.7 ps, hold WNS 3.5 ps TNS 0.0 ps
   eco_vt setup (func, slow) after data round 2 (3 cells): setup WNS -0.8 ps TNS -1.4 ps, hold WNS 3.5 ps TNS 0.0 ps
   eco_vt setup: clkbuf_leaf_37_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R (clock leaf of u_sequencer.timer_q[3]$_SDFFE_PN0P_/D, -0.8 to 9.1 ps; paths from its registers 336.0 ps)
   eco_vt setup (func, slow) after: setup WNS 5.0 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   eco_vt hold_func (func, fast) before: setup WNS 191.7 ps TNS 0.0 ps, hold WNS -1.4 ps TNS -1.4 ps
   eco_vt hold_func (func, fast) after: setup WNS 191.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps
   eco_vt hold_shift (shift, fast) after: setup WNS 864.1 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps   (no swap)
   eco_vt check_func (func, slow) after: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   eco_vt check_shift (shift, slow) after: setup WNS 838.8 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps

The 251 data-path swaps were 153 HB4xp67 hold cells, 75 BUFx2 (the input
buffers of the stripe pixels) and 23 logic gates; 225 of them lay on paths to
the input stage's pixel registers that were within the 5 ps margin, 11 on the
sequencer's timer, 10 on the row register. The two hold swaps are the launch
registers of two scan paths, ``u_input_stage.slot_start`` (to
``slot_pixels[443]/SI``) and ``u_counters.row_q[28]`` (to ``row_q[31]/SI``,
+0.8 ps before). The top's cells are 24,746 RVT and 9,042 LVT after the stage
(r14: 24,994 and 8,794), SLVT still 0%. The stage and finishing took 22
minutes.

The clock leaf swap is a useful-skew move: the 13 registers on that leaf are
clocked a few ps later, which hold at FF saw, since both hold sessions ran
after it.

Sign-off
--------

``signoff run signoff/dce_top.toml -j 8 --record`` on the GDS of the run,
after the pending row ``dce_top:slack`` was removed (a first sign-off of the
same layout stopped at the slack check, which reported that nothing failed
under that row any longer). The run ends::

   SIGNOFF PASS dce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Worst slack of sign-off's reports (extracted parasitics), ps

   ======  =========  =========  =========  =========  =========  =========
   mode    setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
   ======  =========  =========  =========  =========  =========  =========
   func    +5.1       +128.2     +191.7     +3.5       +8.4       +3.4
   shift   +838.8     +856.7     +864.1     +3.8       +8.4       +3.4
   ======  =========  =========  =========  =========  =========  =========

(r14: setup -68.7 ps at SS in func, hold -1.4 ps at FF in both modes.) DRC
passed on its 480 windows (345,641 markers in the 19 rules that the sign-off
does not judge), LVS traced every wire, via and pin of the database in the
GDS, the static drop is 0.751% on VDD and 0.732% on VSS as in r14, and the
power figure 202.6 mW (r14: 202.6 mW). ``make ir-sum`` adds the slice's r13
drops: 0.880% on VDD and 0.867% on VSS against 2.5%.

The first attempt, r15a, wrote the ECO's database from the session that had
extracted the wires. Its sign-off passed slack (setup +5.1 ps, hold +3.4 ps) and
stopped at LVS::

   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 296.394 12.843 um, on M2 at 238.254 190.035 um

Both points lie inside untouched registers (``u_input_stage.slot_pixels[1314]``
and ``u_counters.error_pair_row_q[12]``). The extraction orders every net's
wire afresh in the database: after it, every one of the 38,261 nets had other
wire data (for one net 158 entries became 75), and two M2 shapes were lost on
the way to the GDS. The extraction now runs in a session of its own that
writes only the SPEF (commit 2a48c8d); the ECO's database then has the same
wire data as the router's on every net, and r15 passed LVS.

Own checks
----------

Flat timing (``make flat-timing``, sign-off's parasitics of r15, each slice
instance on its own SPEF): every slice instance and the top pass setup and
hold in both modes at SS and FF. Inside a slice +6.4 ps setup at SS and +7.2
ps hold at FF as before; slice to top at least +147.7 ps setup and +44.0 ps
hold; the top +2.9 ps setup at SS and +0.7 ps hold at FF (sign-off, with the
slices' timing views: +5.1 and +3.4 ps). The core clock is unchanged from r14
(insertion delay 509.1 ps at SS, passing; skew 427.1 ps at SS and 288.0 ps at
FF counting the divider's register, 88.2 and 80.7 ps without it), so the
script still ends ``FLAT TIMING FAIL`` on the skew alone.

The floorplan check with routed nets passed 172,945 checks; the SLVT share is
0% at the top (33,788 cells: 24,746 RVT, 9,042 LVT); the scan shift flushed
every chain of the slice and of the chip (56 chains of 223 to 926 registers);
idle power is 1.93% of full load (4.255 of 220.987 mW, standard cells, routed
netlists with the sign-off's typical parasitics; r14: 4.256 of 220.982 mW).
The first scan shift run of r15a stopped in Verilator's build of the chip
model, on a slice header that the compiler read unfinished
(``Vdce_slice___024root.h:5: error: unterminated #ifndef``, the file complete
on disk afterwards); run again unchanged, it passed, as it did on r15. The
cause was not traced.

Notes
-----

- A first ``make top-final`` with the new stage reran the tree stage: the
  stamps of the tree and routing stages had been rewritten by hand after the
  edit of ``flow/top_backend.mk`` (only the finishing recipe changed), which
  made them newer than the stages' done-stamps. It was stopped after a minute;
  the tree stage, run again, gave ``4_cts.odb`` and ``4_cts.sdc`` with the
  same content hashes as r14's, so global and detailed routing stood.
- The repair sessions after global routing (``flow/top/hold_eco.tcl``) read
  the constraints before the parasitics, so they count the port budgets from
  another register than sign-off. On r14's globally routed database at FF the
  two orders chose ``u_station_6.slice_in_pixels[105]`` and
  ``u_station_2.slice_in_pixels[19]``, and the input stage's pixel registers
  read -0.2 ps and +5.1 ps of hold. The change waits for the next run from
  global routing.
