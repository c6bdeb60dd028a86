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

The routed top (`dce_top`, 509.76 x 466 um, run r15), as drawn by the flow's
final report: eight slices in four mirrored pairs either side of the spine, the
input stage and register port at the spine's foot, and the M7 to M9 mesh over
everything. The routed slice (201.7 x 101.5 um, ten SRAMs in two rows of five)
is in `doc/images/dce_slice_routed.png`.

## Status

Figures are from the runs named in `runs/`: the top's layout of commit 2a48c8d
(r15: r14's routed layout through the flow's timing ECO stage) and the slice's
of commit 9dd9f8f (r06). Those layouts are **signed off**: the slice with
`SIGNOFF PASS` (run r13, on the GDS that `make slice-final` builds under the
frozen port budgets; that build gives r06's netlist and routed database again,
r11), and the top with `SIGNOFF PASS` (run r15, 29 checks passed, DRC on
its 480 windows, LVS, slack in both modes at every corner, IR and slew among
them). Every slack that touches an SRAM rests on the typical-only fakeram view
and is an estimate.

The RTL and the flow have changed since those layouts. The top gained a hold
stage between the core and the register port (RTL freeze table below). The
slice's tree stage gives each SRAM and each lone register a buffer of its own,
and the slice's ECO on the routed database repairs setup as well as slew. The
top's repair after global routing now repairs hold with both corners loaded
and setup at SS after every hold cell (r16: +10.0 ps at SS and +10.0 ps hold
at FF on r14's tree, where the earlier order left the ECO 68.7 ps to mend).
The skew through the hierarchy is measured as the specification's Clock tree
section now settles it, with the divider's register as a through pin and the
AXI registers as sinks.

A rebuild of both levels from an empty `build/` (`make signoff`, run r18) was
started at commit a31158e; the run record r18 gives each move of its checkout
and what it changed. Its slice is **signed off** with `SIGNOFF PASS` (30
checks in the run, the committed views compared with the built ones): setup
+10.8 ps at SS, hold +3.2 ps at FF (on an SRAM input, an estimate), tree skew
23.0 ps at SS against 40, latency 203.9 ps, utilization 55.5% routed, IR drop
0.129% and 0.135%. Its top did not route: detailed routing stalled at about
2,250 markers after nine passes, nearly all within 10 um of the spine's edges
where the south strip meets the two lowest slices, and was stopped. A fresh
global route of the same repaired database left fewer than half the markers
after the router's first pass (10,121 against 21,591; about a third of r18's
at 20%, 40% and 80% of that pass), so the flow now routes every net afresh after the repair
sessions (`flow/top/global_reroute.tcl`). The run went on from the top's
route stage at commit 2a71c58, and detailed routing converged in eight passes
(1 hour 9 minutes). On that routed top the ECO stage's estimate puts the latest
sink, a group of the top's counter registers (`u_counters`), at 606.4 ps at SS,
past the insertion limit of 595 ps, and the core registers' spread at 161 ps at
SS and 154 ps at FF: the top's tree has a late tail at the counters that the
clock stage's placement estimate showed too (up to 698 ps against a mean of
552 ps) and whose cause is not yet traced. The run was left in its ECO stage.
Until a rebuilt top is signed off, the top's figures below are r15's.

The top's ECO stage now also places the AXI registers among the core clock's
sinks at both corners (`flow/top/eco_clock_axi.tcl`). On r15's routed top
(r15e) it swapped the divider's clock buffer and register to RVT, and flat
timing then reads a skew of 89.6 ps at SS and 86.7 ps at FF (r15: 88.2 and
102.5 ps), every group passing in both modes.

Open: the rebuilt top (routing, ECO, sign-off, flat timing and the own checks
of r18), and, in `signoff/pending`, the skew through the hierarchy at FF on a
signed-off layout (102.5 ps on r15 against 100; 86.7 ps on r15e, which is not
signed off). The hand-off notes are in `doc/handoff.rst`, with the figures of
r18's slice and of r15 and r15e for the top and the chip.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +10.8 ps (estimate; r13 on r06: +6.4 ps) | r18 |
| hold at FF, slice | met | +3.2 ps on an SRAM input (estimate; r13: +7.2 ps) | r18 |
| setup at SS, top | met | +5.1 ps in func, +838.8 ps in shift (r14 before the timing ECO: -68.7 ps on 59 endpoints) | r15 |
| hold, top | met | +3.4 ps at FF in both modes, +3.5 ps at SS, +8.4 ps at TT (r14: -1.4 ps at FF) | r15 |
| flat timing, eight instances | met in both modes at SS and FF | every instance and the top pass (inside a slice +6.4 ps setup at SS, +7.2 ps hold at FF; slice to top at least +147.7 ps setup and +44.0 ps hold; the top +2.9 ps setup at SS and +0.7 ps hold at FF); the script fails on the skew at FF below | r15 |
| slice cells | about 24,000 | 23,819 synthesized, 22,459 logic cells routed | r01, r06 |
| top cells | about 16,000 | 16,827 synthesized | r09a |
| slice utilization | 53% | 53.96% placed (cells, taps and SRAMs over the core), 55.5% routed | r06, r18 |
| plain channels | at most 12 um | 9.07 to 9.26 um (floorplan check of the routed top: 172,945 checks passed) | r15 |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 23.0 ps, 203.9 ps mean at SS (r06: 44.5 ps) | r18 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | insertion 509.1 ps at SS (335.2 at FF); skew 88.2 ps at SS and 102.5 ps at FF over every register and SRAM that the core clock reaches, the AXI registers included; flat. Through the ECO stage's AXI clock step, 89.6 and 86.7 ps (not signed off) | r15, r15e |
| SLVT share | at most 25% of cells, each level and as placed | slice 12.94% (r06: 12.7%), top 0% (33,788 cells: 24,746 RVT, 9,042 LVT), 11.1% as placed (258,084 cells) | r18, r15 |
| scan chains | at most 1,000 registers | 56 chains of 223 to 926, each flushed on the routed netlists | r15 |
| idle power | at most 15% of full load | 1.93% (4.255 of 221.0 mW, standard cells, routed netlists with typical parasitics) | r15 |
| static IR drop | 2.5% per rail over both levels | 0.880% (VDD) and 0.867% (VSS): slice 0.129% and 0.135%, top 0.751% and 0.732% | r13, r15 |
| slew, top | 320 ps at SS | met (sign-off's electrical check passes) | r15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

What is open is listed in `signoff/pending`, with its figure and cause: the
core clock's skew through the hierarchy at FF (102.5 ps on r15). A slot reads one source
slot, so two dead rows mapped to one spare row are a contract of the fault
map (each dead row gets its own receiving row), not an open item; a dead pixel
that no row reads is counted as unrepaired.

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
  On placement parasitics the AXI registers read 67 ps after the core
  registers' mean with the divider on its earliest tap, while routed (r15)
  they came at about the mean, so the divider's tap rests on an estimate
  that is off by about 60 ps.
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
- The timing ECO after detailed routing (`flow/top/eco_vt.tcl`, r15) only
  swaps cells between RVT and LVT and clock leaves to RVT; a larger miss
  would need cells resized or removed and the nets rerouted, which the flow
  has no stage for (the rerouting ECO of r09b did not converge).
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
and the routed chip's simulations and floorplan check beside the top's sign-off.
It ends with the same kind of line (14 steps). `SIGNOFF_FLAGS=--release make signoff`
is the release run: both sign-offs apply the release bars. A release compares
the figures with `runs/signoff.csv` and cannot write them, so figures that
moved are recorded first with `signoff run ... --record` and committed.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-final`, `make top-final` | one level through clock tree, routing and GDS (the slice with its slew ECO; the top with its own clock trunk and balance after the tree builder, its repairs before detailed routing and its timing ECO after it) |
| `make top-eco` | the top's timing ECO on the routed database (threshold-voltage swaps, no wire moved): first the AXI registers' clock among the core clock's sinks, judged at SS and FF with the routed slice's own arrivals, then setup and hold; `make top-final` runs it before finishing |
| `make slice-views` | the slice's LEF and its Liberty at SS, TT and FF, each corner in its own session |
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
| `views/dce_slice/` | the slice's hand-off views of run r18 (LEF, Liberty at SS, TT and FF, one SDC per mode), written by `make slice-handoff` and compared by the slice's sign-off with the ones it builds |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks and reports |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the specification's limits |
| `doc/` | specification, interface, budgets and floorplan, review table |
| `runs/` | table of runs and a record of each run that decided something |
