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

The routed top (`dce_top`, 510 x 466 um, run r09a), as drawn by the flow's
final report: eight slices in four mirrored pairs either side of the spine, the
input stage and register port at the spine's foot, and the M7 to M9 mesh over
everything. The routed slice (201.7 x 101.5 um, ten SRAMs in two rows of five)
is in `doc/images/dce_slice_routed.png`.

## Status

Figures are from the runs named in `runs/`: the top's layout of commit c3fe60d
(r09a) and the slice's of commit 9dd9f8f (r06, re-signed off as r10). The slice is
routed and **signed off** (`SIGNOFF PASS`, run r10, on the routed slice of r06
under the frozen port budgets); `make slice-final` under the frozen budgets
builds the same netlist and the same routed database again (r11). The top is routed to GDS
without a router violation and was run through the whole sign-off (run r09a,
then structure, crossings and levels again once their entries and the slice's
run were in place): it is **not signed off**, with setup, hold, slew,
shift-mode clock skew and IR drop open.

Since r09a the top's flow (commit 7be709d) makes before detailed routing the
repairs that the ECO stage had made after it (the divider's bypass balanced in
the tree stage, slew with a 40% margin, setup and hold one mode and corner a
session, delay cells before `s_axi_aclk` for shift), builds a denser grid
(the sign-off's own drop analysis gave 0.76% on the r09a layout with it,
against 3.91%), and places each pair in exact mirror symmetry on a 509.76 um
die. Its first run (r11) met setup and hold on the global routes, but its
detailed routing did not converge (5,532 markers after six passes, against
18 in r09, nearly all where the spine meets the south strip) and was
stopped; neither its slew buffers nor its grid was the cause (r11x, r11y),
and the next run needs room at those corners; no layout of this flow is signed off yet. Every slack that
touches an SRAM rests on the typical-only fakeram view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +6.4 ps (estimate) | r10 |
| hold at FF, slice | met | +7.2 ps | r10 |
| setup at SS, top | met | -20.5 ps, 4 endpoints (loader to the far station) | r09a |
| hold, top | met | -17.1 ps at FF (34 endpoints); -725 ps in shift at SS (440 endpoints, AXI clock late in shift) | r09a |
| flat timing, eight instances | met in both modes at SS and FF | every instance passes (slice to top at least +92.5 ps setup and +12.6 ps hold); the top's own misses as above | r09a |
| slice cells | about 24,000 | 23,819 synthesized, 22,459 logic cells routed | r01, r06 |
| top cells | about 16,000 | 16,827 synthesized | r09a |
| slice utilization | 53% | 55.6% routed (54.0% placed) | r06 |
| plain channels | at most 12 um | 9.07 to 9.26 um | r09a |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 44.5 ps, 198 ps mean at SS | r06 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | 522 ps and 711 ps at SS, flat | r09a |
| SLVT share | at most 25% of cells | slice 12.7%, top 0% | r06, r09a |
| scan chains | at most 1,000 registers | 56 chains of 223 to 926, each flushed on the routed netlists | r09a |
| idle power | at most 15% of full load | 2.01% (4.46 of 221.4 mW, standard cells, routed netlists with typical parasitics) | r09a |
| static IR drop | 2.5% per rail over both levels | 4.04% (VDD) and 3.94% (VSS): slice 0.135%, top 3.91% and 3.81%; the new top grid, analysed on the r09a layout, 0.76% (VDD) | r06, r09a, r11 |
| slew, top | 320 ps at SS | 208 pins over, worst 546 ps | r09a |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

What is open is listed in `signoff/pending`, each with its figure and cause:
the top's setup, hold and slew misses and its shift-mode clock skew, which the
flow now repairs before detailed routing but on no routed layout yet; the top's
IR drop (its M7 and M8 straps fed the slices' pins too thinly; the denser grid
is not on a routed layout yet); the insertion delay and skew through the
hierarchy; the slice's tree skew (44.5 ps against 40); the top's own floorplan
check on r09a (pairs 0.24 um off mirror symmetry; the new floorplan passes it
when placed).

Known weaknesses:

- One mutant survives the bench (29 of 30 and 20 of 20 caught):
  the `~active_q` term of the loader's access start stuck at 1. It changes
  behaviour only when a fault-map command reaches the core while another is
  pending or running, which the register port refuses (STATUS.fm_busy covers
  both), so no test at the ports can reach it. At the slice level two mutants
  survive (93.3%): a constant bit in the elapsed-count saturation and the
  slice's reset stuck inactive.
- In zero-delay simulation, registers of the AXI port that sample on an
  `s_axi_aclk` edge see the core registers' values from after the coinciding core
  edge, where timing analysis and silicon see the values from before it. Every
  core-to-AXI signal is a level or a toggle, so the protocol holds either way,
  but RTL and netlist simulation can be one AXI cycle early against silicon (for
  example `irq` after a stripe), and the bench accepts both outcomes.
- The top's tree is the tree builder's, with the divider clock and its bypass
  input moved by script. It clocks the root gates through a trunk that
  zig-zags up the spine, so the insertion delay is well above the
  specification's 595 ps (at the tree stage of r11 the slices' clock pins sat
  at 417 to 448 ps at SS, before the slice's own 200 ps). An own trunk with the
  gates at equal delay is the fix.
- The top's detailed routing did not converge in r11 (5,532 markers after six
  passes, 95% of them at the two corners where the spine meets the south
  strip, the die's densest bins). Why r09 converged on the same floorplan and
  r11 did not was not traced: a trial with a 20% slew margin, 606 buffers
  instead of 1,479, still left 21,936 markers after the first pass (r11x), and
  r11's own input with the old grid 24,102 (r11y), so neither the slew buffers
  nor the grid is the cause.
- The delay cells that the shift sessions put before `s_axi_aclk` also delay
  the forwarded AXI clock in func mode; the func session at FF runs after them
  and repairs the AXI ports' hold, but their setup is left to sign-off.
- The ECO stage (`make top-eco`) now routes every net afresh along its guides;
  that was not run in this pass. Its hold repair at FF in r09b saw 1,365 misses
  where sign-off saw 34; the difference was not traced.
- In the flow's own constraints (not the sign-off's), the AXI ports count from
  the AXI registers' mean arrival, `scan_en` has no setup check, and hold
  between the core and AXI clocks is left to the one-corner repair, because
  two-corner sessions mix the divided and forwarded clocks' latency (r07, r09).
- The top's stitching script is a copy of the slice's with clock-domain groups;
  the two will be one script at the slice's next placement.
- The scan shift simulation is two-state and holds `scan_en` and `test_mode`
  constant; hold during shift is left to timing sign-off.

## RTL freeze

The RTL was frozen at commit 9dd9f8f. Coverage stood at 100% of lines and
branches, the bench passed at both levels, and the slice is signed off on it.
A later RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze:

| change | reason |
|---|---|
| the input stage's capture gate opens on `stripe_ready` alone; the pixel registers load in every cycle of a stripe's run and the row register on an accepted transfer (top only) | the top's timing report at global routing (run r08): the gate's enable, from the `stripe_valid` pin, missed setup by 46.6 ps at SS, since the gate is clocked a whole gated tree (about 245 ps) before the registers that the port budget counts from; 16 gates, one for each 128 bits, were tried first and missed by 255 ps at the tree stage (r09), since the enable then had to reach all 16 |

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU
make and Python 3.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the bench, the
coverage check and the mutants through `signoff`, takes the slice through
placement with its checks (constraints, macros, supplies, floorplan and scan
targets), runs `signoff run --early` on the placed slice and the synthesized
top, and ends with a line `N passed, N failed`.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then on the top, and then the project's own checks for the targets that the
sign-off does not measure. It ends with the same kind of line.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-final`, `make top-final` | one level through clock tree, routing, ECO and GDS |
| `make slice-views` | the slice's LEF and its Liberty at SS, TT and FF, each corner in its own session |
| `make slice-stage-report`, `make top-stage-report` | slack and clock arrivals of a stage at SS and FF |
| `make slice-check`, `make top-check` | floorplan, utilization and scan targets |
| `make flat-timing` | the chip timed flat, each slice instance on its own parasitics, with skew and insertion delay |
| `make scan-shift`, `make reset-four-state` | shift through every chain; power-up of the RTL from unknown registers |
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
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks and reports |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the specification's limits |
| `doc/` | specification, interface, budgets and floorplan, review table |
| `runs/` | table of runs and a record of each run that decided something |
