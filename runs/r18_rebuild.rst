Rebuild of both levels
======================

Run r18 is ``make signoff`` in a clone of the repository with an empty
``build/`` of its own, 8 jobs, as the release will be run. It is recorded here
as far as it went: the slice is routed and signed off (also with
``--release``); the top is routed, finished and timed flat, and its sign-off
of commit 4a84a46 leaves three checks open on two defects, listed in
``signoff/pending``. No release run was made.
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

The counters' late clock
------------------------

Traced on r18's clock stage (``4_1_cts.odb`` and ``4_cts.odb`` of the run,
read at SS on placement parasitics in a scratch folder):

- The tree builder built the ungated register tree (``clk_regs``) with all of
  its upper levels south of the die's middle: its sixteen taps of the fourth
  level stand between y = 73 and 218 um. The registers of that tree lie along
  the whole spine, and the leaf buffers of those between y = 240 and 411 um
  (the counters among them) hung on repeaters of wires 30 to 170 um long
  (``wire8962`` to ``wire8965``), at 632 to 748 ps as built.
- The clock stage's leaf balance can only move a leaf onto a net that exists.
  Its cost counts 0.2 ps a um of distance; it moved those leaves onto taps in
  the south 133 to 241 um away, whose wires put the leaves' inputs 35 to
  122 ps after their taps. After its two moves a leaf is left alone (a limit
  that stops leaves going to and fro, run record r14), so the counters' 
  registers stayed at up to 698 ps on placement parasitics and 606 ps routed.
  Their leaves were then 130 to 240 um from any net of the right arrival.

The clock stage now gives such leaves taps of their own
(``trunk_local_taps`` in ``flow/top/clock_trunk.tcl``, commit c2dd5bc): a leaf
more than 25 ps after the target with no ungated tree net within 60 um near
its wanted input arrival is stranded; the stranded leaves, in groups of at
most four within 40 um, each get a chain of delay buffers from one buffer
beside the trunk's nearest pair buffer to the group's centre, longer than
needed, and the existing chain balance cuts each chain where its registers
meet the target. The leaf balance takes no net more than 100 um away. On r18's
tree the stage then gives:

.. table:: Top registers at SS, placement parasitics, ps

   ==============================  ===  ===  ====  ===  ===
   clock stage                     min  5%   mean  95%  max
   ==============================  ===  ===  ====  ===  ===
   r18 as run (commit 2a71c58)     516  529  552   581  698
   with the local taps (c2dd5bc)   520  530  543   559  565
   ==============================  ===  ===  ====  ===  ===

Eleven groups of 34 leaves got chains, four at the spine's foot (y 121 to
134 um) and seven between y 276 and 410 um.

The first trial of the local taps moved 35 of the counters' registers behind
a slice's root gate: the tree builder names the delay buffers behind the root
gates (``delaybuf_N_core_clk``, ``clkbuf_regs_N_core_clk``) as it names the
ungated tree's, and the candidate nets were chosen by name. The leaf rounds
also took the root gates' own leaves (``clkbuf_leaf_N_u_root_gate_K.gated_clk_regs``
matched ``clkbuf_leaf_*_clk_regs``). No layout had such a move: a map of the
first non-buffer cell above every clock pin (``flow/top/clock_gates.tcl``)
equals the tree builder's on r18's clock stage and routed top and on the
layout of r15's build, and differs in 35 pins on the trial. The moves now take
only nets that reach the ``clk`` port through buffers, the leaf rounds only
the ungated tree's leaves, and the clock stage compares the two maps and stops
on any difference (0 of 6,953 clock pins changed in this run).

Content stamps
--------------

The slice's hand-off step failed at the run of commit c2dd5bc:
``make slice-handoff`` and ``make top-final``, which ``make signoff`` runs in
two lanes, both computed the slice's stamps, which are forced on every run,
into one temporary file; one read the other's half-written file, took the
unchanged floorplan stamp for changed, and both ran the slice's floorplan
stage at once (one failed on a missing log). The floorplan came out as before
(the placement stamp did not change), so no later stage ran again. The stamp
recipes now write a temporary file of their own (``flow/stamps.mk``, commit
02b824c): forty pairs of concurrent makes on an unchanged stamp gave 13 false
changes and 26 errors with the old recipe and none with the new.

The top from the tree stage (commits c2dd5bc and 02b824c)
-----------------------------------------------------------

At 01:08 on 2026-12-27 the clone's checkout moved to commit c2dd5bc and
``make signoff`` started again. The slice's stages stood (their inputs had not
changed); the top ran from its tree stage. The clock stage gave the figures of
the table above, byte for byte the same database as the trial. The repair
sessions ended at +0.5 ps setup at SS and +20.8 ps hold at SS, +10.0 ps at FF
in func, +10.1 ps at FF in shift; the fresh global route had no overflow, and
detailed routing converged in nine passes (10,230, 1,754, 1,216, 23, 5, 5, 1,
1 and 0 markers; 1 hour 12 minutes, beside the slice's release sign-off).
The slice lane signed the slice off again (SIGNOFF PASS, 30 checks, the
record 21 of 21), and with ``--release`` at commit 02b824c (SIGNOFF PASS, 30
checks, release bars).

The ECO stage's measure of the clock's sinks on this routed top:

.. table:: The core clock's sinks on the routed top of commit 02b824c, ECO estimate, ps

   ==============  ==============  ==============  ==============  ==============  =====
   corner, step    core late       core early      AXI late        AXI early       span
   ==============  ==============  ==============  ==============  ==============  =====
   SS, before      448.9 to 519.9  390.0 to 455.4  473.1 to 480.6  407.7 to 413.7  71.1
   FF, before      271.7 to 333.5  236.3 to 292.0  246.6 to 253.9  212.7 to 218.6  87.0
   SS, after       448.8 to 519.9  389.9 to 455.4  519.2 to 526.6  447.9 to 453.9  77.7
   FF, after       271.7 to 333.5  236.2 to 291.9  263.5 to 270.8  227.5 to 233.3  70.0
   ==============  ==============  ==============  ==============  ==============  =====

The AXI clock step swapped ``trunk_divider`` and the divider's register to RVT
(as on r15e) and left the two tree buffers after them, each of which would
have taken the span at SS past 85 ps. The latest sink, 526.6 ps at SS, lies
68 ps inside the insertion limit; the counters' tail is gone. Setup took 18
swaps (-6.2 to +6.1 ps at SS), hold in func 3 (+0.2 to +3.7 ps at FF).

Hold in shift missed: -34.6 ps at FF and -35.0 ps at SS, on the scan enables
of the input stage's capture registers (``u_input_stage.slot_pixels``, about
twenty endpoints, TNS -523.2 ps at FF), from ``scan_en`` through its port
buffer straight to the pins, where the repair sessions had reported +10.1 ps
in shift at FF. Those registers sit behind the capture gate, and in shift
``test_mode`` holds every clock gate's SE at 1: OpenSTA passes no rising edge
through such a gate with the kit's SEQ Liberty, whose enabled clock arc has a
condition on ENA and SE, so the shift sessions timed none of the gated
registers. The ECO stage and flat timing read run-time copies without that
condition (``flow/flat.mk``); the sessions did not. Timed with the copies on
the sessions' own global routes, the same path reads -39.2 ps at FF. r15 met
hold in shift at sign-off (+3.4 ps at FF); why these endpoints passed there
was not traced. The sessions now read the copies (commit 0a34ff0), and the top ran again from
its route stage; the top of commit 02b824c was finished (GDS) but not signed
off.

The top from the route stage (commit 0a34ff0)
----------------------------------------------

At 03:26 the clone's checkout moved to commit 0a34ff0 and ``make top-final``
ran the top again: the tree stage gave the same database byte for byte (so
global routing stood), and the route stage ran from the repair sessions. The
shift sessions now saw the gated registers: at SS they started from -129.6 ps
of hold (the kit's files: -119.0 ps) and inserted 116 hold buffers, at FF from
-19.4 ps (+0.1 ps) and 8. The sessions ended as before (+0.5 ps setup at SS on
the global routes). Detailed routing converged in seven passes (10,338, 1,756,
1,061, 42, 2, 2 and 0 markers; 1 hour 4 minutes). The ECO stage swapped the
same two cells for the AXI clock (span 78.7 ps at SS and 70.4 ps at FF after
them), 12 cells for setup (-1.1 to +6.5 ps at SS) and 3 for hold in func
(-0.3 to +3.2 ps at FF); hold in shift read +0.6 ps at FF and +17.0 ps at SS,
with no swap. The top was finished at 05:18.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on the routed chip, with the top's sign-off parasitics and
the slice's of the run's slice sign-off:

- every slice instance and every slice-to-top group passes in both modes at SS
  and FF (inside a slice +10.8 ps setup at SS and +3.2 ps hold at FF, the same
  in all eight; slice to top at least +159.4 ps setup and +45.2 ps hold);
- the core clock over its 42,654 register and SRAM clock pins, the AXI
  registers counted: insertion 527.2 ps at SS (limit 595) and 333.5 ps at FF,
  skew 83.5 ps at SS and 69.7 ps at FF (limit 100); the core registers alone
  span 72.3 ps at SS, the AXI registers 7.8 ps;
- the top's own group passes hold (+20.8 ps at SS, +0.1 ps at FF) and setup in
  shift, and misses setup in func at SS by 3.1 ps on 10 endpoints (TNS
  -19.8 ps), all stripe inputs: ``stripe_pixels[986]`` to
  ``u_input_stage.slot_pixels[986]`` through two hold delay cells (HB4, RVT)
  and the input buffer. The top's sign-off times that path at +6.5 ps. Flat
  timing counts the chip's port budgets from the register whose arrival lies
  nearest the mean over every sink of the chip, the slices' included
  (``u_slice_2/u_scoreboard.grant_pixels[148]``), and the top's sign-off from
  the one nearest the mean over the top's own registers
  (``u_status_hold.held_unrepaired_count[21]``, 473.3 ps at SS), about 10 ps
  earlier: the top's registers sit on average before the slices' sinks on the
  routed layout, though the clock stage balanced them to the slices' mean on
  placement parasitics. The ECO's setup step judges with the top's reference
  and a margin of 5 ps, so it left the path at +6.5 ps. The same path has
  +68.6 ps of hold at FF in the top's own timing, so swapping its cells to LVT
  would buy the setup back; a margin that covers the two references, or the
  ECO judging the port paths against the chip's reference, is the next
  attempt, and balancing the top's registers to the routed slices' sinks the
  cure at the cause.

The ECO stage now keeps a setup margin of 15 ps at SS on the top alone (commit
21e6b06). The top ran again from its ECO stage: 93 cells went to LVT for setup
(-1.1 to +15.1 ps at SS), the AXI clock, hold and shift steps did as before
(span 78.7 ps at SS and 70.4 ps at FF; hold +3.2 ps at FF in func, +0.6 ps in
shift, +17.0 ps at SS in both), and the top was finished at 06:06. Flat timing
on that top and its sign-off parasitics passes (FLAT TIMING PASS): the top's
own group +5.5 ps setup at SS in func, +20.8 ps hold at SS and +0.1 ps at FF;
every slice instance and slice-to-top group as above; insertion 527.2 ps at SS
and 333.5 ps at FF, skew 83.5 ps at SS and 69.7 ps at FF.

Sign-off of the top (commit 21e6b06)
------------------------------------

``signoff run signoff/dce_top.toml -j 12 --record`` on the top finished at
06:06, in the clone (06:08 to 07:20). SIGNOFF FAIL: 25 checks passed, among
them slack in both modes at SS, TT and FF (setup +15.1 ps at SS in func, hold
+3.2 ps at FF in func and +0.6 ps at FF in shift), LVS, equivalence, crossings,
clocks, IR (0.930% on VDD, 0.900% on VSS) and the bench; four failed, on three
defects:

- ``electrical``: slew at SS over the limit of 320 ps on 10 pins, in func and
  in shift alike, worst ``_15821_/A`` at 363.6 ps, then
  ``u_station_0.slice_in_pixels[18]/SI`` at 358.8 ps: nets near the first
  station, where the spine meets the south strip. The repair sessions judge
  slew on global routes with a margin of 40%, and detailed routing lengthened
  these nets. A slew step for the ECO stage (commit 8af7080), run alone on this
  top's ECO database with the ECO's extraction, swapped six inverters to LVT
  and left 4 pins over the limit, all on the net of
  ``u_station_0.slice_in_pixels[189]``, whose driver is an LVT register; the
  top links no SLVT, and a buffer on that net needs the net rerouted.
- ``routing`` and ``drc``: one M3 corner-spacing marker between ``_03698_``
  and ``net8847`` at 293.427, 358.497 um (M3.S.6 in the deck, on one of its
  480 windows), which the detailed router did not report after its last pass
  (0 markers).
- ``gatesim``: the bench ``test=commands,seed=9`` from the third random start
  state fails on the synthesized and on the final netlist with STATUS
  00000016 read during a stripe with refused commands (BUSY clear, FM_BUSY and
  COMMAND_ERROR set; cycle 11,764, after an AXI reset alone at cycle 34); the
  all-ones start, the other two random starts and the RTL run pass. The
  register port's hold stage came into the RTL after r15, the last top that
  passed this check, so this was the first gate-level run of that RTL from
  random contents. The cause was not traced in this session.

The project's own checks on the same build: the routed top's floorplan check
(172,565 checks passed), ``make scan-shift`` (56 chains of 223 to 959 flops
flushed on the routed netlists), ``make reset-four-state``, ``make
reset-routed`` (ten start states), ``make vt-share`` (slice 12.94%, top 0%,
11.21% as placed) and ``make ir-sum`` (1.059% on VDD and 1.035% on VSS: slice
0.129% and 0.135%, top 0.930% and 0.900%) pass. ``make idle-power`` on the
same netlists had not finished when this record was written: its two
gate-level windows were still simulating after 70 minutes.

Wall time of the run's stages, from its logs: the slice from synthesis to GDS
4,866 s (2026-12-26); the top from the tree stage to GDS at c2dd5bc 2 h 15 min
(01:08 to 03:23 on 2026-12-27, detailed routing 1 h 12 min beside the slice's
release sign-off); from the route stage at 0a34ff0 1 h 52 min (03:26 to 05:18,
detailed routing 1 h 4 min); from the ECO stage at 21e6b06 21 min (05:45 to
06:06); the slice's sign-off 1,698 s; the top's 1 h 12 min (DRC 4,366 s).

The gate-level run from a random start (commit 821dc05)
-------------------------------------------------------

The failing run was repeated outside sign-off with the bench that sign-off had
built on r18's synthesized netlist, from twelve random start states
(``+verilator+rand+reset+2``, seeds 1 to 12): seeds 3, 10 and 12 failed, all at
cycle 11,764 with STATUS 00000016, and the RTL bench passed from all eight
seeds tried. The failing runs reported 6,987 repaired and 604 carried pixels
where the passing ones reported 7,263 and 832, so the bench itself had drawn
different random values; from the RTL, every seed gave the same counts. Traces
of the bench's own signals for seeds 1 and 3 differ first in the design's
outputs before the core reset (``stripe_ready``, ``irq`` and the AXI clock's
phase hold the netlist's start values there), and the first signal that the
bench drives from its random stream differs at 50.3 ns, the address of its
first register read: the stream that follows depends on the start state.
In the failing runs the stripe with refused commands ran its 200
slots in 200 core cycles, from cycle 11,529 to 11,729, while the bench's
START, SLOTS, CTRL, CLEAR and three loader commands with their random handshake
delays took until cycle 11,754, so STATUS was read after the stripe had ended:
DONE set and BUSY clear was the right answer. The design was not at fault.

The bench now withholds the stripe's last slot until STATUS has been read, and
a new check fails if the stripe is not running at that read; with the hold
taken out it fails on seed 3 with both messages. On r18's synthesized netlist
fourteen random starts and the all-ones start pass.

Routing ECO (commits f794a05 and bfc7fd2, taken out at 4a84a46)
---------------------------------------------------------------

The two layout defects of the top's sign-off need wires to move, which the
threshold-voltage swaps of the ECO stage cannot do: the four slew pins that the
slew swaps leave sit on two nets whose drivers, station registers (SDFHx1), are
LVT already, and the corner-spacing marker lies between two nets that the
router's own last pass had judged clean. The ECO stage therefore gained a
routing step after the swaps (``flow/top/eco_route.tcl``):

- a net still over the slew limit at SS gets its driver's next drive strength
  in the same flavour, legalised with every other cell locked (the fillers
  taken out first and put back after routing);
- the router's checker runs over the whole top in a session of its own
  (``flow/top/route_check.tcl``), and the nets of each marker lose their wires
  with those of the resized cells; global routing gives them guides
  incrementally and the detailed router routes them;
- the routed database is extracted again, and the ECO's checks (setup at SS,
  and now hold at FF, in both modes, and the AXI clock's span) read that
  extraction.

What it showed, first in a scratch folder on r18's ECO database and then in
the clone (checkouts f794a05 and bfc7fd2, ``make top-final``):

- The router's checker over the whole top on the router's own gcell grid
  (0.57 um) had taken more than 32 GB after some minutes and was stopped; on one
  70 um strip it still took more than 18 GB. On a grid four times as coarse
  (2.28 um) a 70 um strip took 12 GB and 130 s at four threads. Over the whole
  top in eight strips at eight threads, 4 min 22 s and 16.5 GB: 104 markers
  (66 end-of-line keep-out, 13 metal spacing, 12 end-of-line spacing, 9 corner
  spacing, 4 minimum width), all in the two strips over the spine, among them
  the corner-spacing marker between ``_03698_`` and ``net8847`` that sign-off
  found. Most of the others are the checker's own view at its grid's edges:
  sign-off found one marker on the same layout. The ECO routes every marker's
  nets again, 54 nets with those of the two resized registers.
- The detailed router does not route the changed nets alone: its first pass
  works over every worker of the top and took 24 minutes (24 GB), leaving 659
  markers from a clean start; r18's full route took 21.6 minutes for the same
  pass. Marking every other net ``dont_touch`` changed nothing (88 and 163
  markers at 20% and 30% of the first pass, as without).
- In its second pass the router stopped with DRT-1231 (``u_slice_3/in_pixels[217]``
  without an access point), on a net that the ECO had not touched, 38 minutes
  into the routing. The step then read the router's messages, removed that
  pin's net's wires too and routed again (commit bfc7fd2): the first pass left
  1,003 markers, and the second pass stopped with DRT-1231 on
  ``u_slice_3/in_pixels[219]``, 43 minutes into that attempt.

At about 40 minutes an attempt, with a new pin of the same slice each time,
the step was stopped and taken out of the flow (commit 4a84a46); the ECO stage
again swaps cells only. The slew and corner-spacing defects stay open. A
routing ECO here costs a full pass of the router over the top and needs
access points on whichever slice pins its passes rip up; the next attempt on
the slew belongs before detailed routing, where a stronger driver costs no
rerouting and where the repair sessions judged these nets on global routes
with a margin of 40%.

``make signoff`` after a failed layout (commit b1ed06e)
-------------------------------------------------------

With the top's layout failed (the routing ECO above stopped), ``make signoff``
went on to the top's sign-off, which would have judged the earlier run's
``6_final.odb``; it was stopped. A step that reads a failed layout's results is
now not run and counts as failed. With a stand-in ``make`` that fails
``top-final``, the script reports 4 passed and 10 failed, the nine steps after
the top's layout marked as not run.

Sign-off of the top (commit 4a84a46)
------------------------------------

The slice's sign-off with ``--record`` ran in the slice lane of ``make
signoff`` at commit f794a05 (1,125 s at six jobs): SIGNOFF
PASS with 29 checks, the committed views compared with the built ones among
them; its floorplan check passed (53.95% at placement).

The clone's checkout moved to commit 4a84a46 at 12:45 (the routing step out,
the ECO's checks at FF in), and ``make top-final`` ran the ECO stage and
finishing again on r18's routed top (12:45 to 13:04): the AXI clock step (2
swaps), the slew step (6 swaps), setup (93 swaps, +15.1 ps at SS) and hold
(3 swaps in func, none in shift); the checks read setup +15.1 ps at SS in
func and +838.2 ps in shift, hold +3.2 ps at FF in func and +0.6 ps at FF in
shift, and the AXI registers inside the core registers' span (78.7 ps at SS,
70.4 ps at FF).

``signoff run signoff/dce_top.toml -j 12 --record`` then ran from 13:04 to
14:09 (3,892 s; DRC 3,879 s). SIGNOFF FAIL: 25 checks passed, with the same
figures as the top of commit 21e6b06 (setup +15.1 ps at SS in func, hold
+3.2 ps at FF in func and +0.6 ps at FF in shift, IR 0.930%, 203.17 mW), and
``runs/signoff.csv`` came out unchanged. Open, each under its row of
``signoff/pending``: ``electrical`` (slew at SS on 4 pins of two nets, worst
``_15821_/A`` at 363.6 ps, then ``u_station_0.slice_in_pixels[18]$_DFF_P_/SI``
at 358.8 ps, in func and shift alike), ``routing`` and ``drc`` (the M3
corner-spacing marker at 293.43, 358.50 um, unchanged). ``gatesim`` failed only
on its pending row, under which nothing failed any more: every gate-level run,
the one from the third random start included, passed with the bench of commit
821dc05. With that row removed (commit 82dc284), ``signoff run
signoff/dce_top.toml --only lock,design,gatesim`` on the same build passes
(24 of 24 items).

The project's own checks on the same build, beside the sign-off: the routed
top's floorplan check (172,565 checks passed), ``make scan-shift`` (56 chains
of 223 to 959 flops flushed), ``make reset-four-state``, ``make
reset-routed`` (ten start states) and ``make vt-share`` (slice 12.94%, top 0%
with 24,589 RVT and 9,660 LVT cells, 11.21% as placed) pass. After the sign-off, ``make flat-timing`` (722 s)
passes with the figures of the top of commit 21e6b06 (the top +5.5 ps setup at
SS and +0.1 ps hold at FF; skew 83.5 ps at SS and 69.7 ps at FF, insertion
527.2 ps at SS), ``make ir-sum`` passes (1.059% on VDD and 1.035% on VSS), and
``make handoff-contexts`` gives the table of the hand-off notes unchanged.
``make idle-power`` did not finish on these netlists (its full-load window
never opened, next section); at commit ec919a6 it passes: idle 5.638 mW
against 220.632 mW at full load, 2.56% (limit 15%; 1,240 s, of which the two
simulations 903 s).

The idle power check (commit ec919a6)
-------------------------------------

``make idle-power`` had not finished on r18's netlists, twice (stopped after
70 and after 25 minutes). A copy of its bench that prints its progress every
250 cycles showed ``stripe_ready`` at X from the core reset onwards, so the
full-load window, which waits for slots to be taken, never opened; the run was
also about three times slower than r15's (7 against 23 cycles a second). A dump
of the first 60 cycles and a trace back through the netlist from the X
registers found the cause: four-state simulation starts every register at X,
and the clock divider has no reset (its output runs through every reset), so
``divide_q`` inverted stays X and the AXI clock does not toggle until the
divider's clear at the end of the core reset. The AXI domain's registers
(``u_register_port.command_kind``) were still X when the core reset ended, the
X reached ``u_sequencer.start_pending_q`` and ``u_loader.pending_q`` one cycle
later, and the sequencer's state, which no later reset clears, stayed X. In
silicon each register starts at some value and the divider toggles from
power-up. The power runs now start every register of the cell models at 0
(138 registers of the Liberty-derived models), and the check fails if none gets
a start value (seen on a model without registers).

Slew repair after the hold sessions
-----------------------------------

The four pins that broke the slew limit on the routed top (run above, section
Sign-off of the top) read 270.8 to 276.9 ps at SS on r18's global routes after
the repair sessions (``5_1_grt.odb``, ``estimate_parasitics -global_routing``),
where the design session's margin of 40% aims at 192 ps; ``_15849_/Y`` read
334.3 ps, over the limit itself. 267 pins of cells and slices read over 192 ps.
The design session is the only one that repairs slew, and the hold sessions
after it add and move cells on these nets. A trial on a copy of that database,
with the sessions' script of commit 7e140ba and the flow's settings (margin
10 ps, slew margin 40%, 12 threads), ran a new step ``slew`` (repair of slew and
capacitance with the design session's margins, then setup without removing
buffers) and then hold with both corners, hold in shift at FF and hold at FF:

.. table:: Closing slew session on r18's global routes, SS unless named

   ========================================  ==========  ==========
   figure                                    before      after
   ========================================  ==========  ==========
   setup WNS at SS, ps                       -2.3        +9.3
   hold WNS at FF, ps                        +10.0       +10.0
   ``_15821_/A``, ``_15338_/A``, SI, ps      270.8-276.9 54.7-58.7
   ``_15849_/Y``, ps                         334.3       174.2
   pins of cells over 192 ps                 267         70
   cells added                               n/a         149 + 36
   ========================================  ==========  ==========

The slew step found 152 violations, resized 32 cells and put 149 buffers on 121
nets; the hold session with both corners added 36 cells, the two at FF none.
The 70 pins still over 192 ps (at most 251.8 ps, at ``u_slice_7/scan_in[1]``)
read the same before the step, the worst on slice inputs and on the top's
output buffers; r18's routed top passed the limit on every one of them. The
five sessions took 6 minutes. From commit 7e140ba the flow runs these sessions
after its last hold session; run r19 routes the top again with them.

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
