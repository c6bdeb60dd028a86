# Organpipe-DCE

Organpipe-DCE is the beamlet defect compensation datapath of a multi-beam mask
writer, in ASAP7 at 1.125 GHz (889 ps at SS). It takes one row slot of 512
four-bit dose codes per cycle from a stripe link and returns it at fixed latency,
with the pixel of every dead beamlet moved to a spare-row beamlet that crosses the
same substrate spot later. Eight copies of one hardened slice (`dce_slice`, 64
columns, ten 256x64 SRAMs) sit either side of a spine in the top assembly
(`dce_top`), which holds the input stage, the spine stations, the stripe
sequencer, the fault-map loader, an AXI4-Lite register port on the divided clock
and the counters.

![routed top](doc/images/dce_top_routed.png)

The routed top (`dce_top`, 509.76 x 466 um, run r20), as drawn by the flow's
final report: eight slices in four mirrored pairs either side of the spine, the
input stage and register port at the spine's foot, and the M7 to M9 mesh over
everything. The routed slice (201.7 x 101.5 um, ten SRAMs in two rows of five,
run r20, the same layout as run r18's) is in `doc/images/dce_slice_routed.png`.

## Status

Release 1.1 is commit d3cd793. Run r20 built both levels from an empty
`build/` and the release run, `SIGNOFF_FLAGS=--release JOBS=12 make signoff`,
signed them off at that commit: `14 passed, 0 failed` (run record r20).
The figures below are that run's (rows marked r20), unless a row names an
earlier run.

Since release 1.1 the bench has one more test, `test=long_stripes`
(stripes of 4,096, 4,099 and 12,291 slots, which move the upper halves of the
sequencer's remaining-slot count and slot counter), in the top's run with
seed 2; the RTL, constraints and flow are release 1.1's. Run r21 rebuilt both
levels from an empty `build/` at commit 93ed8c0 with it, `JOBS=12 make
signoff` without the release bars: `14 passed, 0 failed`, `SIGNOFF PASS` at
both levels (30 checks each), the top's gatesim 24 of 24 with the new run on
the synthesized and the final netlist, mutants 29 of 30 and 20 of 20 as
before, and every sign-off figure equal to r20's (run record r21).
`make unit-benches` (in CI) has a fourth bench, `tb/dce_sequencer_tb.sv`,
which runs stripes of up to 2^24 - 1 slots on the sequencer alone and checks
its outputs at every edge; it fails on each of three more listed mutants,
faults of the upper halves that show only from 16,384 slots (CI in a clean
clone of commit c4bb8a5: 10 passed, 0 failed).

- Closed: `SIGNOFF PASS dce_slice` and `SIGNOFF PASS dce_top`, 30 checks each,
  with the release bars, the record check within 2% of `runs/signoff.csv`;
  flat timing of the chip in both modes at SS and FF; the project's own checks
  (floorplan at both levels, scan shift, reset from unknown state, reset of the
  routed chip, SLVT share, IR drop over both levels, idle power). Every target
  in the table below is met.
- Open: nothing in `signoff/pending`. The known weaknesses below stay, each
  with its figure; every figure that touches an SRAM rests on the typical-only
  `fakeram_256x64` view with a 10% derate and is an estimate.
- The slice's timing views (`views/dce_slice/`) carry the setup and hold arcs
  of `scan_en`, which the slice's shift constraints now time, so the top's
  sign-off in shift times the slices' scan enables too.

Release 1.0 was commit fb183f1 (run r19), on the top's RTL before the three
reset repairs in the RTL freeze table below; its faults found and fixed are in
the run records r18 and r19.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +10.8 ps (estimate) | r20 |
| hold at FF, slice | met | +3.2 ps on an SRAM input (estimate) | r20 |
| setup at SS, top | met | +15.0 ps in func, +836.9 ps in shift (sign-off) | r20 |
| hold, top | met | +3.6 ps at FF in func and in shift, +0.4 ps at SS (func, `s_axi_rdata[8]`), +4.9 ps at TT | r20 |
| flat timing, eight instances | met in both modes at SS and FF | every instance and the top pass: inside a slice +10.8 ps setup at SS and +3.2 ps hold at FF; slice to top at least +161.4 ps setup and +45.9 ps hold; the top +5.3 ps setup at SS, +0.4 ps hold at SS and +3.1 ps at FF | r20 |
| slice cells | about 24,000 | 23,819 synthesized | r20 |
| top cells | about 16,000 | 17,680 synthesized; 34,861 cells placed with the tree and repair cells | r20 |
| slice utilization | 53% | 53.95% placed (cells, taps and SRAMs over the core), 55.49% routed | r20 |
| plain channels | at most 12 um | 9.07 to 9.26 um (r15; the floorplan is unchanged; r20's floorplan check of the routed top: 175,117 checks passed) | r15, r20 |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 23.0 ps, 203.9 ps mean at SS | r20 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | skew 75.0 ps at SS and 73.4 ps at FF over every register and SRAM that the core clock reaches, the AXI registers included; insertion 519.9 ps at SS (334.2 ps at FF); flat | r20 |
| SLVT share | at most 25% of cells, each level and as placed | slice 12.94%, top 0% (34,861 cells: 25,637 RVT, 9,224 LVT), 11.18% as placed (256,549 cells) | r20 |
| scan chains | at most 1,000 registers | 56 chains of 223 to 959, each flushed on the routed netlists | r20 |
| idle power | at most 15% of full load | 2.60% (5.749 of 220.780 mW, standard cells, routed netlists with typical parasitics) | r20 |
| static IR drop | 2.5% per rail over both levels | 1.081% (VDD) and 1.077% (VSS): slice 0.129% and 0.135%, top 0.952% and 0.942% (estimate: SRAM power from the sign-off's 2.0 mW each) | r20 |
| slew, top | 320 ps at SS | 287.2 ps at worst (`output4372/A`), 0 pins over at SS, TT and FF in both modes | r20 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

A slot reads one source slot, so two dead rows mapped to one spare row are a
contract of the fault map (each dead row gets its own receiving row), not an
open item; a dead pixel that no row reads is counted as unrepaired.

Known weaknesses:

- Hold is met with little room on the top: +0.4 ps at SS in func on
  `s_axi_rdata[8]` against the forwarded AXI clock, and +3.6 ps at FF in both
  modes (r20, sign-off; flat timing +0.4 ps at SS and +3.1 ps at FF). The
  ECO's hold margin is 3 ps at FF, and at SS it checks hold without a margin.
- Two mutants survive the sign-off's own count (top 29 of 30 and 20 of 20,
  slice 29 of 30): the loader's access start (`~active_q` stuck at 1), which
  needs a second fault-map command while one runs, which the register port
  refuses, and the input stage's elapsed-count saturation at the slice, which
  no input can tell from 512. `make unit-benches` (in CI) kills both on unit
  benches that drive those blocks directly, with each mutant applied to a copy
  of the RTL; the sign-off's mutant check builds the top or the slice alone
  and does not count them.
- The chip's bench's longest stripe has 12,291 slots (`test=long_stripes`),
  so in the sign-off's bench and gate-level runs the upper 12-bit halves of
  the sequencer's remaining-slot count and slot counter count only from 0 to
  3. A stripe of the largest SLOTS, 2^24 - 1, is 14.9 ms of core time, about
  750 s of simulation at the chip bench's speed against 40 s for all its runs
  together. The sequencer's unit bench (`make unit-benches`) runs stripes of
  2^24 - 1 and 2^23 slots with valid gaps and checks `stripe_ready`, the slot
  counter and the sequencer's other outputs at every edge, on the RTL only
  (about 16 s and 9 s of simulation); a fault that shows only from 16,384
  slots is seen there and by no chip-level or gate-level run.
- The top's tree is the tree builder's below an own trunk (`flow/top/clock_trunk.tcl`,
  run r14): the trunk, the slices' clock pins on their root gates and the moves
  that balance the register trees are set by script from arrivals at SS on
  placement parasitics, in a session of their own. In the tree builder's own
  session the same tree read 80 to 90 ps later; the cause was not traced.
  On placement parasitics the AXI registers read about 108 ps after the core
  registers' mean with the divider on its earliest tap (r18: 651 against
  543 ps), while routed, before the ECO, they came inside the core registers'
  spread (r20: 483 to 491 ps against 446 to 520 ps at SS), so the divider's
  tap rests on an estimate that is off by about 100 ps; the ECO's AXI clock
  step places them after routing, by threshold-voltage swaps alone.
- The top's registers are balanced to the slices' sinks on placement
  parasitics and came about 10 ps before them routed (r18), so the chip's
  port budgets in flat timing and the top's in its sign-off count from
  references about 10 ps apart. The ECO keeps 15 ps of setup at SS on the top
  alone to cover it (the top +5.3 ps flat and +15.0 ps in its sign-off in r20;
  the stripe inputs read -3.1 ps flat at a margin of 5 ps in r18).
- Below the trunk's first stage the register trees part at once, so 5% OCV
  falls on nearly the whole clock path of any two registers: the stripe pixel
  inputs, whose minimum delay is 0 from the mean arrival, need delay cells at
  both corners (about 4,800 cells in r16c's repair, most in the south strip).
  Clocking the capture registers early was tried and moved the misses one
  stage on.
- The input stage is spread over the south strip by the placement hook's own
  rule (5 um bins below 45% cell area, nearest bin with room), not by the
  global placer, and the rule was not compared with other densities.
- The timing ECO after detailed routing (`flow/top/eco_vt.tcl`) only swaps
  cells between RVT and LVT and clock leaves to RVT; a larger miss would need
  cells resized or removed and the nets rerouted, which the flow has no stage
  for. A routing ECO on r18's top (run record r18, section Routing ECO)
  showed why: the detailed router, run on a routed top, works over every
  worker in each pass (24 minutes for the first) and stopped twice with
  DRT-1231 on slice pins that the ECO had not touched. Slew is therefore
  repaired before detailed routing, on the fresh global routes.
- Slew at SS is met with 32.8 ps of room: 287.2 ps at worst against 320 ps on
  r20's routed top. The closing slew session aims at 192 ps (a margin of
  40%) on the global routes and leaves 71 pins above that, at most 240.5 ps
  (`u_slice_7/scan_in[5]`), which it does not repair; the step lists the ten
  worst, eight slice inputs, one of the top's output buffers and one logic
  cell's output.
- The detailed router's last pass can report no marker where sign-off's
  routing check and the DRC deck find one (r18: one M3 corner-spacing
  marker). r20's route has none; the flow has no step that mends such a marker
  without a new route.
- The two-corner hold session after global routing leaves the AXI clocks'
  paths to the one-corner sessions after it (a false path in that session
  alone): with both corners loaded the divided clock's latency mixes them.
  In the flow's own constraints (not the sign-off's), the AXI ports count from
  the AXI registers' mean arrival and `scan_en` has no setup check.
- The delay cells that the shift sessions put before `s_axi_aclk` also delay
  the forwarded AXI clock in func mode; the func session at FF runs after them
  and repairs the AXI ports' hold, but their setup is left to sign-off.
- The top's stitching script is a copy of the slice's with clock-domain groups.
- The scan shift simulation is two-state and holds `scan_en` and `test_mode`
  constant; hold during shift is left to timing sign-off.
- The routed-chip reset check (`make reset-routed`) sees only the ports
  (beam outputs, counters, FM_RDATA) after one joint reset at power-up and one
  short stripe, with zero delays; state that no port shows is not checked.
  Its bad case shows a 6-cycle core reset failing, so the specification's 16
  cycles hold 9 cycles of margin on what it sees; no bad case shows that the
  AXI reset needs its 4 cycles.

## RTL freeze

The RTL was frozen at commit 9dd9f8f. Coverage stood at 100% of lines and
branches, the bench passed at both levels, and the slice is signed off on it.
A later RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze:

| change | reason |
|---|---|
| the input stage's capture gate opens on `stripe_ready` alone; the pixel registers load in every cycle of a stripe's run and the row register on an accepted transfer (top only) | the top's timing report at global routing (run r08): the gate's enable, from the `stripe_valid` pin, missed setup by 46.6 ps at SS, since the gate is clocked a whole gated tree (about 245 ps) before the registers that the port budget counts from; 16 gates, one for each 128 bits, were tried first and missed by 255 ps at the tree stage (r09), since the enable then had to reach all 16 |
| a hold stage in the core domain (`dce_status_hold`) between the core and the register port: every core-to-AXI signal is taken from a register that loads only at the core edges at which `axi_clk` falls, with its load enable from a phase register beside the divider that the divider's clear sets | zero-delay simulation of the RTL and the netlist saw the core value from after the core edge that coincides with an `axi_clk` rise, where timing analysis and silicon see the one from before it, so the bench accepted two outcomes (`irq` after a stripe, STATUS polled while a stripe ends); with the hold registers there is one |
| the register port sends a COMMAND write whose handshake is complete even when the edge at which it takes effect samples the AXI reset, and resets CTRL, SLOTS, FM_ADDR and FM_WDATA one `s_axi_aclk` edge after the rest of the port (top only) | bench `test=axi_reset_command`: a command whose response an AXI reset first sampled at H + 2 dropped was lost, and the core would have read the registers' reset values at H + 4 |
| the write channel no longer waits for the echo of a command toggle that a core reset has cleared (top only) | bench `test=write_ready_reset`: after an odd number of commands, a write whose valids came at R + 2 to R + 5 had its handshake 8 or 10 core edges after them instead of 6 |
| `stripe_ready` is cleared by the reset synchronizer's output, so it falls at R + 2 (top only) | bench `test=ready_reset`: the stripe port accepted a slot at R + 3, while the input stage behind it was in reset |

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU
make and Python 3.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the bench, the
coverage check and the mutants through `signoff`, the unit benches, takes the slice through
placement with its checks (constraints, macros, supplies, floorplan and scan
targets), runs `signoff run --early` on the placed slice and the synthesized
top, and ends with a line `N passed, N failed`.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then on the top, and then the project's own checks for the targets that the
sign-off does not measure. Steps that do not read each other's results run side
by side: the slice's views, sign-off and floorplan check beside the top's layout,
the routed chip's simulations and floorplan check beside the top's sign-off, and
idle power beside flat timing and the IR sum. It ends with the same kind of line (14 steps). `SIGNOFF_FLAGS=--release make signoff`
is the release run: both sign-offs apply the release bars. A release compares
the figures with `runs/signoff.csv` and cannot write them, so figures that
moved are recorded first with `signoff run ... --record` and committed.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-final`, `make top-final` | one level through clock tree, routing and GDS (the slice with its slew ECO; the top with its own clock trunk and balance after the tree builder, its repairs before detailed routing and its timing ECO after it) |
| `make top-eco` | the top's timing ECO on the routed database (threshold-voltage swaps, no wire moved): first the AXI registers' clock among the core clock's sinks, judged at SS and FF with the routed slice's own arrivals, then slew, setup (15 ps margin at SS) and hold; `make top-final` runs it before finishing |
| `make slice-views` | the slice's LEF and its Liberty at SS, TT and FF, each corner in its own session, with `scan_en` free so that its arcs are in the views |
| `make slice-handoff` | the slice's hand-off views in `build/handoff/dce_slice/`: LEF, Liberty at SS, TT and FF, and one SDC per mode with the budgets resolved against a named register, readable alone (`HANDOFF_RUN` names the run in each header) |
| `make slice-stage-report`, `make top-stage-report` | slack and clock arrivals of a stage at SS and FF |
| `make slice-check`, `make top-check` | floorplan, utilization and scan targets |
| `make flat-timing` | the chip timed flat, each slice instance on its own parasitics, with skew and insertion delay |
| `make handoff-contexts` | the eight placed contexts of the slice (origin, orientation) with each one's flat setup and hold slack in both modes at SS and FF, as the hand-off notes give them |
| `make scan-shift`, `make reset-four-state` | shift through every chain; power-up of the RTL from unknown registers |
| `make reset-routed` | the routed chip from random, all-ones and all-zeros starts through both resets at their minimum lengths and one stripe, against the reference model |
| `make unit-benches` | unit benches of the loader, the input stage, the sequencer and the slice, each also on the mutants that it must kill |
| `make idle-power`, `make vt-share`, `make ir-sum` | idle against full-load power, SLVT share, IR drop over both levels |
| `make sim-checks-bad`, `make power-checks-bad`, `make flat-timing-bad` | each own check on inputs that must fail |

`build/` holds every result and may be a link to a cache folder. Stages rerun
when the content of their inputs changes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `slice/`, `top/`, and `common/` wrappers for the SRAM, clock gate, reset synchronizer and divider |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `views/dce_slice/` | the slice's hand-off views of run r20 (LEF, Liberty at SS, TT and FF, one SDC per mode), written by `make slice-handoff` and compared by the slice's sign-off with the ones it builds |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks and reports |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the specification's limits |
| `doc/` | specification, interface, budgets and floorplan, review table |
| `runs/` | table of runs and a record of each run that decided something |
