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

![routed slice](doc/images/dce_slice_routed.png)

The routed slice (`dce_slice`, 201.7 x 101.5 um), as drawn by the flow's final
report: the spine edge with every port but `out_` is on the left, the ten SRAMs
stand in two rows of five, and the crossbar and output stage fill the right. The placed
top of run r08 (slices grey, registers red, buffers orange) is in
`doc/images/dce_top_placed.png`.

## Status

The slice is routed, repaired by ECO and **signed off** (`SIGNOFF PASS`, run
r06, commit 9dd9f8f). The top is placed, its clock tree built and globally routed without overflow, but its detailed routing did not converge (stopped at 3,232 violations, mostly on M6, V6 and M7, r08), so the chip as a whole is **not
signed off**. Figures below name their run in `runs/`; every slack that touches
an SRAM rests on the typical-only fakeram view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +6.4 ps (estimate) | r06 |
| hold at FF, slice | met | +7.2 ps | r06 |
| setup and hold, top | met | not signed off; at global routing, one corner a session: setup -46.6 ps at SS (enable of the input capture gate), hold -96.2 ps at SS and -24.8 ps at FF (core reset level into the AXI status register) | r08 |
| flat timing, eight instances | met in both modes at SS and FF | not run: the top is not routed | r08 |
| slice cells | about 24,000 | 23,819 synthesized, 22,459 logic cells routed | r01, r06 |
| top cells | about 16,000 | 16,817 synthesized | r03 |
| slice utilization | 53% | 55.6% routed (54.0% placed) | r06 |
| plain channels | at most 12 um | 9.18 um | r07 |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 44.5 ps, 198 ps mean at SS | r06 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | not measured flat; the top's registers arrive at 633-772 ps at SS at global routing, so insertion is missed | r08 |
| SLVT share | at most 25% of cells | slice 12.7% routed; top 0% placed, its tree buffers LVT | r06, r03 |
| scan chains | at most 1,000 registers | slice 6 of 740-743; top 7 of 926 and 1 of 223 | r06, r07 |
| idle power | at most 15% of full load | 2.99% on the placed netlists, without tree or parasitics (development only) | own check, not run on routed netlists |
| static IR drop | 2.5% per rail over both levels | slice 0.135%; top not run | r06 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

What is open is listed in `signoff/pending`, each with its figure and cause:
the top's detailed routing (not converging on M6, V6 and M7), GDS and sign-off; flat timing of the eight
instances and the rebudget of the slice ports that rests on it; the top's
insertion delay and the setup and hold misses seen at its global routing; the
slice's tree skew (44.5 ps against 40); idle power and IR drop on the routed
chip.

Known weaknesses:

- One mutant survives the bench (29 of 30 and 20 of 20 caught, bars 26 and 14):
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
- The top's tree is the tree builder's, with the divider clock moved by script.
  It clocks the root gates through a trunk that zig-zags up the spine, so the
  insertion delay is well above the specification's 595 ps (r07). An own trunk
  with the gates at equal delay is the fix.
- In the flow's own constraints (not the sign-off's), the AXI ports count from
  the AXI registers' mean arrival and `scan_en` has no setup check, because
  two-corner sessions mix the forwarded clock's latency (r07). The sign-off
  times the AXI ports against the forwarded clock at one corner at a time.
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
