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

The routed top (`dce_top`, 509.76 x 466 um, run r19), as drawn by the flow's
final report: eight slices in four mirrored pairs either side of the spine, the
input stage and register port at the spine's foot, and the M7 to M9 mesh over
everything. The routed slice (201.7 x 101.5 um, ten SRAMs in two rows of five,
run r18) is in `doc/images/dce_slice_routed.png`.

## Status

The top's RTL changed at commit c590c6a (three reset repairs at the register
port and the stripe port, in the RTL freeze table below), and the slice's
shift constraints and timing views at commit ca7c0c5 (`scan_en` timed in
shift). Run r20 rebuilds both levels from an empty `build/` (run record r20).

- The slice is **signed off** on run r20: `SIGNOFF PASS dce_slice` (29
  checks, `--record`), its layout identical to run r18's; the views in
  `views/dce_slice/` are r20's and carry `scan_en`'s arcs.
- The top of the current RTL is **not yet signed off**. Its first two routes
  in r20 failed the ECO's own timing checks at SS (hold -43.9 and -37.1 ps on
  the AXI registers, whose clock the route stage's repairs had slowed), and the
  flow was mended at commits 7fbe4bf to the latest (the divider's output net is
  kept off the repairs, and the scan chain's end gets its own buffer). The
  release run, `SIGNOFF_FLAGS=--release JOBS=12 make signoff`, is under way on
  the third route.
- Release 1.0 below, and every top and chip figure in the table and in the
  hand-off notes, are run r19's, on the top's RTL before commit c590c6a.

## Release 1.0

Release 1.0 is commit fb183f1, built and signed off by run r19 (run record
r19). Closed: every target of the table below, at both levels, in both modes
at SS, TT and FF where the target is timed; the slice's hand-off views
(`views/dce_slice/`, compared by the slice's sign-off with the ones it builds)
and the hand-off notes (`doc/handoff.rst`) with run r19's figures.

Open: nothing in `signoff/pending`. No target was left after three attempts:
the top's slew at SS and its one M3 corner-spacing marker, open after run r18,
closed in run r19 at the third attempt each (a slew repair on the fresh global
routes that detailed routing follows, and a fresh route). What stays is listed
under Known weaknesses below; every figure that touches an SRAM rests on the
typical-only `fakeram_256x64` view with a 10% derate and is an estimate.

The rebuild (runs r18 and r19) found six faults of the flow, one of the bench
and one of the idle power check, and fixed them:

- The top's clock stage left the counters' registers at up to 606 ps routed
  (limit 595): the tree builder had built the register tree's upper levels in
  the south half, and the balance could only move leaves onto taps 130 to
  240 um away. Stranded leaves now get delay chains from the trunk, the moves
  take only ungated nets, and the stage stops if a clock pin changes its gate
  (`flow/top/clock_gates.tcl`; a first trial had put 35 counter registers
  behind a slice's root gate).
- The top's repair sessions timed no register behind a clock gate in shift
  mode, which had left the capture registers' scan enables 34.6 ps short of
  hold at FF; they now read the Liberty copies that flat timing reads.
- Flat timing counts the chip's port budgets from the mean over every sink,
  about 10 ps after the top's own registers' mean that the top's sign-off and
  ECO count from, and read -3.1 ps on stripe inputs that the ECO had left at
  +6.5 ps; the ECO now keeps 15 ps of setup at SS (+5.5 ps flat in r18, +6.6 ps in r19).
- The two make processes of `make signoff` raced on the slice's stamps and ran
  its floorplan stage twice at once; stamps are now written atomically.
- `make signoff` went on to the top's sign-off after the top's layout had
  failed, which would have judged the earlier run's layout; the steps that
  read a failed layout are now not run and count as failed.
- The top's bench, on gate-level runs from three of twelve random start
  states, read STATUS after the stripe that it meant to read during had ended
  (200 slots in 200 cycles, while its register writes took longer): the start
  state shifts the bench's random stream. The bench now withholds the stripe's
  last slot until it has read STATUS, and fails if the stripe has ended.
- The top's slew at SS broke the limit on 4 pins once routed (r18, worst
  363.6 ps): the only slew repair ran before the hold sessions, and the
  sessions judged slew on their incremental global routes, which the fresh
  route that detailed routing follows lengthened. A slew session now runs on
  the fresh routes after the hold sessions, with hold checked again after it
  (r19: worst 309.2 ps at SS routed).
- The idle power check's full-load window never opened on r18's netlists:
  four-state simulation starts the clock divider, which has no reset, at X,
  so the AXI domain could not be reset before the core reset ended, and its X
  reached the sequencer. The check's runs start every register at 0, as
  silicon starts each at some value.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +10.8 ps (estimate; the release run's sign-off of r18's slice) | r18, r19 |
| hold at FF, slice | met | +3.2 ps on an SRAM input (estimate) | r18, r19 |
| setup at SS, top | met | +15.3 ps in func, +838.1 ps in shift (sign-off) | r19 |
| hold, top | met | +3.2 ps at FF in func, +1.1 ps at FF in shift (`s_axi_aclk`), +22.5 ps at SS, +13.3 ps at TT | r19 |
| flat timing, eight instances | met in both modes at SS and FF | every instance and the top pass: inside a slice +10.8 ps setup at SS and +3.2 ps hold at FF; slice to top at least +159.0 ps setup and +45.6 ps hold; the top +6.6 ps setup at SS and +0.1 ps hold at FF | r19 |
| slice cells | about 24,000 | 23,819 synthesized | r18 |
| top cells | about 16,000 | 17,708 synthesized; 34,434 cells placed with the tree and repair cells | r19 |
| slice utilization | 53% | 53.95% placed (cells, taps and SRAMs over the core), 55.49% routed | r18 |
| plain channels | at most 12 um | 9.07 to 9.26 um (r15; the floorplan is unchanged; r19's floorplan check of the routed top: 173,830 checks passed) | r15, r19 |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 23.0 ps, 203.9 ps mean at SS | r18 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | skew 74.1 ps at SS and 72.4 ps at FF over every register and SRAM that the core clock reaches, the AXI registers included; insertion 517.8 ps at SS (333.0 ps at FF); flat | r19 |
| SLVT share | at most 25% of cells, each level and as placed | slice 12.94% (r18), top 0% (34,434 cells: 24,767 RVT, 9,667 LVT), 11.20% as placed (256,122 cells) | r19 |
| scan chains | at most 1,000 registers | 56 chains of 223 to 959, each flushed on the routed netlists | r19 |
| idle power | at most 15% of full load | 2.55% (5.637 of 220.693 mW, standard cells, routed netlists with typical parasitics) | r19 |
| static IR drop | 2.5% per rail over both levels | 1.060% (VDD) and 1.036% (VSS): slice 0.129% and 0.135% (r18), top 0.931% and 0.901% (estimate: SRAM power from the sign-off's 2.0 mW each) | r19 |
| slew, top | 320 ps at SS | 309.2 ps at worst (`_16323_/Y`), 0 pins over at SS, TT and FF in both modes | r19 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

`signoff/pending` is empty. A slot reads one source slot, so two dead rows
mapped to one spare row are a contract of the fault map (each dead row gets its
own receiving row), not an open item; a dead pixel that no row reads is counted
as unrepaired.

Known weaknesses:

- Two mutants survive the sign-off's own count (top 29 of 30 and 20 of 20,
  slice 29 of 30): the loader's access start (`~active_q` stuck at 1), which
  needs a second fault-map command while one runs, which the register port
  refuses, and the input stage's elapsed-count saturation at the slice, which
  no input can tell from 512. `make unit-benches` (in CI) kills both on unit
  benches that drive those blocks directly, with each mutant applied to a copy
  of the RTL; the sign-off's mutant check builds the top or the slice alone
  and does not count them.
- The top's tree is the tree builder's below an own trunk (`flow/top/clock_trunk.tcl`,
  run r14): the trunk, the slices' clock pins on their root gates and the moves
  that balance the register trees are set by script from arrivals at SS on
  placement parasitics, in a session of their own. In the tree builder's own
  session the same tree read 80 to 90 ps later; the cause was not traced.
  On placement parasitics the AXI registers read 108 ps after the core
  registers' mean with the divider on its earliest tap (r18: 651 against
  543 ps), while routed, before the ECO, they came inside the core registers'
  spread, so the divider's tap rests on an estimate that is off by about
  100 ps; the ECO's AXI clock step places them after routing.
- The top's registers are balanced to the slices' sinks on placement
  parasitics and came about 10 ps before them routed (r18), so the chip's
  port budgets in flat timing and the top's in its sign-off count from
  references about 10 ps apart. The ECO keeps 15 ps of setup at SS on the top
  alone to cover it (the top +6.6 ps flat in r19; the stripe inputs read -3.1 ps at
  a margin of 5 ps).
- Below the trunk's first stage the register trees part at once, so 5% OCV
  falls on nearly the whole clock path of any two registers: the stripe pixel
  inputs, whose minimum delay is 0 from the mean arrival, need delay cells at
  both corners (about 4,800 cells in r16c's repair, most in the south strip).
  Clocking the capture registers early was tried and moved the misses one
  stage on.
- The input stage is spread over the south strip by the placement hook's own
  rule (5 um bins below 45% cell area, nearest bin with room), not by the
  global placer, and the rule was not compared with other densities. With
  the delay cells above in the strip, r14's detailed routing took twelve
  passes and 1 hour 57 minutes (r12: eight passes, 65 minutes).
- The timing ECO after detailed routing (`flow/top/eco_vt.tcl`) only swaps
  cells between RVT and LVT and clock leaves to RVT; a larger miss would need
  cells resized or removed and the nets rerouted, which the flow has no stage
  for (the rerouting ECO of r09b did not converge). Its slew step leaves a
  net whose driver is LVT already, as on r18's top; slew is therefore
  repaired before detailed routing, on the fresh global routes. A routing ECO
  on r18's top (run record r18, section Routing ECO) showed why none follows:
  the detailed router, run on a routed top, works over every worker in each
  pass (24 minutes for the first) and stopped twice with DRT-1231 on slice
  pins that the ECO had not touched.
- Slew at SS is met with little room: 309.2 ps at worst against 320 ps on
  r19's routed top. The closing slew session aims at 192 ps (a margin of
  40%) on the global routes and leaves 70 pins above that, at most 251.8 ps,
  on slice inputs and the top's output buffers, which it does not repair.
- The detailed router's last pass can report no marker where sign-off's
  routing check and the DRC deck find one (r18: one M3 corner-spacing
  marker); the router's checker on a gcell grid four times as coarse found it,
  among about a hundred markers that sign-off does not find. r19's route has
  none; the flow has no step that mends such a marker without a new route.
- The two-corner hold session after global routing leaves the AXI clocks'
  paths to the one-corner sessions after it (a false path in that session
  alone): with both corners loaded the divided clock's latency mixes them.
  In the flow's own constraints (not the sign-off's), the AXI ports count from
  the AXI registers' mean arrival and `scan_en` has no setup check.
- The delay cells that the shift sessions put before `s_axi_aclk` also delay
  the forwarded AXI clock in func mode; the func session at FF runs after them
  and repairs the AXI ports' hold, but their setup is left to sign-off.
- The top's stitching script is a copy of the slice's with clock-domain groups;
  the two will be one script at the slice's next placement.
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
| `make unit-benches` | unit benches of the loader, the input stage and the slice, each also on the mutants that it must kill |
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
