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

![placed top](doc/images/dce_top_placed.png)

The placed top (run r03): slices in grey, spine stations and input stage
registers in red, buffers and repeaters in orange, other logic in blue. The
placed slice is in `doc/images/dce_slice_placed.png`.

## Status

Both levels are synthesized at full size and placed on their designed
floorplans. The testbench passes on the RTL at both levels. Clock trees,
routing, GDS and the full sign-off have not been run, so the design is **not
signed off**. Figures below come from runs r01 to r03 in `runs/`, made on the RTL
and flow of commit 6d79221; the bench and mutant figures from `signoff run
--only lock,design,bench,mutants` on commit f7c51f9, whose RTL is the same. Slacks rest on the typical-only SRAM view
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 512 pixels per cycle | 512 | bench `test=workload` |
| chip latency, plus shift | at most 9 cycles | 9 | bench `test=workload` |
| slice latency, plus shift | at most 7 cycles | 7 (chip figure less the two top stages) | bench `test=workload` |
| setup at SS, slice | met, with extracted parasitics | +29.7 ps placed, ideal clock | r02 |
| setup at SS, top | met, with extracted parasitics | +1.7 ps placed, ideal clocks | r03 |
| hold | met at SS and FF | +8.6 ps (slice), +18.8 ps (top) at SS, ideal clocks; FF not run | r02, r03 |
| slice cells | about 24,000 | 23,819 at W = 13 | r01 |
| top cells | about 16,000 | 16,817 | r03 |
| slice utilization | 53% | 54.0% placed, before the clock tree | r02 |
| plain channels | at most 12 um | 9.2 um | r03 |
| SLVT share | at most 25% | 12.3% (slice), 0% (top) placed | r02, r03 |
| scan chains | at most 1,000 flops | 6 per slice of at most 743; 8 in the top | r02, r03 |
| clock skew, insertion | 100 ps, 595 ps | not run (no clock tree) | |
| idle power | at most 15% of full load | not run | |
| static IR drop | 2.5% per rail | not run | |
| flat timing per instance | every instance closes | not run | |

Open items are listed in `signoff/pending`. The main ones: the clock trees,
routing and GDS of both levels; the full `signoff run` in both modes; flat timing
of the eight instances; the slice port budgets are the initial ones and have not
been rebudgeted; the scan shift simulation, the four-state reset simulation and
the own checks for skew, insertion delay, idle power and IR drop are not written
yet. Gathering several dead rows into one spare row is not built (a spare row
reads one source row per slot); such pixels are counted as unrepaired.

Known weaknesses:

- Two mutants survive the bench (28 of 30 and 19 of 20 caught, bars 26 and
  14): a stuck `~active_q` term in the loader's access start, which the register
  port's refusal of a second fault-map command probably hides at the ports, and
  a changed OPEN-state length in the sequencer, which the specification does not
  bound exactly, so no test sees it yet.
- In zero-delay simulation, registers of the AXI port that sample on an
  `s_axi_aclk` edge see the core registers' values from after the coinciding core
  edge, where timing analysis and silicon see the values from before it. Every
  core-to-AXI signal is a level or a toggle, so the protocol holds either way,
  but RTL and netlist simulation can be one AXI cycle early against silicon (for
  example `irq` after a stripe), and the bench accepts both outcomes. Registering
  those signals on the core edge between AXI edges would remove the difference.
- The stripe_valid input reaches the sequencer's drain timer with 1.7 ps to
  spare at placement (r03).

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, GNU
make and Python 3.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the bench and the
mutants through `signoff`, takes the slice through placement with its checks
(constraints, macros, supplies, floorplan and scan targets), runs
`signoff run --early` on the placed slice and the synthesized top, and ends with
a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `make top-place` | the flow of one level through placement |
| `make slice-report`, `make top-report` | slack at SS, worst paths and the layout picture |
| `make slice-check`, `make top-check` | floorplan and scan targets of the placed level |
| `make slice-wsweep` | slice size against the reroute window half-width |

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
