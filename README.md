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

The routed top (`dce_top`, 509.76 x 466 um, run r12), as drawn by the flow's
final report: eight slices in four mirrored pairs either side of the spine, the
input stage and register port at the spine's foot, and the M7 to M9 mesh over
everything. The routed slice (201.7 x 101.5 um, ten SRAMs in two rows of five)
is in `doc/images/dce_slice_routed.png`.

## Status

Figures are from the runs named in `runs/`: the top's layout of commit 44ab71e
(r12, its sign-off run again as r12b) and the slice's of commit 9dd9f8f (r06). The
slice is routed and **signed off** (`SIGNOFF PASS`, run r13, on the GDS that
`make slice-final` builds under the frozen port budgets; that build gives r06's
netlist and routed database again, r11).

The top is routed to GDS without a router violation and was run through the
whole sign-off (r12, and again as r12b once the slice's run judged the GDS that
make builds): it is **not signed off**; r12b ends `SIGNOFF OPEN` with 28
checks passed and slack open, the only open check, on the pending list. Slew, the
clocks' checks and the static drop (0.94% on VDD, 0.89% on VSS) now pass; what
stays open at the top is slack by a few ps (setup -10.1 ps at SS on one
endpoint, hold -16.7 ps at FF on 37, both detailed below and in
`signoff/pending`) and, through the hierarchy, the core clock's insertion delay
and skew. The run's placement spreads the input stage over the south strip
(commit 44ab71e): the two wedges of registers that the strip's pull had packed at
the spine's foot were where r11's routing stalled, and r12's routing converged
in eight passes. Every slack that touches an SRAM rests on the typical-only
fakeram view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 | bench `test=workload` |
| setup at SS, slice | met with extracted parasitics | +6.4 ps (estimate) | r13 |
| hold at FF, slice | met | +7.2 ps | r13 |
| setup at SS, top | met | -10.1 ps, 1 endpoint (loader to the far station) | r12 |
| hold, top | met | -16.7 ps at FF, -7.3 ps at TT, -0.2 ps at SS (37, 4 and 2 endpoints, station statistics to the counters, in both modes); -4.9 ps at SS on the output `s_axi_rdata[9]` | r12 |
| flat timing, eight instances | met in both modes at SS and FF | every instance passes (slice to top at least +144.4 ps setup and +11.7 ps hold); the top's own misses as above | r12 |
| slice cells | about 24,000 | 23,819 synthesized, 22,459 logic cells routed | r01, r06 |
| top cells | about 16,000 | 16,827 synthesized | r09a |
| slice utilization | 53% | 55.6% routed (54.0% placed) | r06 |
| plain channels | at most 12 um | 9.07 to 9.26 um | r12 |
| slice clock tree | skew 40 ps, pin to sinks about 220 ps | 44.5 ps, 198 ps mean at SS | r06 |
| core clock through the hierarchy | skew 100 ps, insertion 595 ps | 490 ps and 681.5 ps at SS, flat (the divider's register, clocked early by design, against the latest counter register) | r12 |
| SLVT share | at most 25% of cells | slice 12.7%, top 0% | r06, r12 |
| scan chains | at most 1,000 registers | 56 chains of 223 to 926, each flushed on the routed netlists | r12 |
| idle power | at most 15% of full load | 1.93% (4.26 of 220.8 mW, standard cells, routed netlists with typical parasitics) | r12 |
| static IR drop | 2.5% per rail over both levels | 1.07% (VDD) and 1.03% (VSS): slice 0.129% and 0.135%, top 0.938% and 0.895% | r13, r12b |
| slew, top | 320 ps at SS | met (sign-off's electrical check passes) | r12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

What is open is listed in `signoff/pending`, each with its figure and cause:
the top's slack (a setup miss of 10.1 ps on one endpoint and hold misses of up
to 16.7 ps at FF from the stations' statistics registers to the counters, whose
clock leaves come late); the core clock's insertion delay and skew through the
hierarchy (681.5 ps and 490 ps at SS, flat); the slice's tree skew (44.5 ps
against 40). The top's tree is the cause of the insertion delay and skew
through the hierarchy and of the hold misses; a trial trunk on r12's tree (r12t, placement parasitics) brought the
slices' clock pins from 417-448 ps to 358-362 ps at SS and the top's registers
to 529-604 ps, and is the next change to the flow's tree stage.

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
  goes from the clock pin at the die's foot to the middle of the spine and
  back out, with two buffers behind each root gate, so the insertion delay is
  well above the specification's 595 ps (at the tree stage of r12 the slices'
  clock pins sat at 417 to 448 ps at SS, before the slice's own 146 to 200
  ps), and the register tree's leaves spread over 120 ps (613 to 736 ps).
  An own trunk with the gates at equal delay is the fix (trial r12t).
- The input stage is spread over the south strip by the placement hook's own
  rule (5 um bins below 45% cell area, nearest bin with room), not by the
  global placer. Its registers now stand farther from the stripe pins and from
  the stations than the placer had them, and the global routing's repair put
  4,656 buffers in (1,479 in r11); the routing of r12 converged with them,
  but the rule was not compared with other densities.
- The repair sessions after global routing leave 10 ps of margin; on r12's
  routed wires the worst setup slack fell from +13.0 ps (global routes) to
  -10.1 ps (extracted) and the worst hold slack at FF from +8.8 to -16.7 ps.
  A larger margin would buy thousands of hold buffers (7,179 endpoints at FF
  under 30 ps), so the last few ps are for an ECO on the routed database, which
  this pass did not run (see r12).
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
| `make slice-final`, `make top-final` | one level through clock tree, routing and GDS (the slice with its slew ECO; the top with its repairs before detailed routing) |
| `make top-eco` | the top's ECO stage on the routed database, outside `make top-final` (not run on r12) |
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
