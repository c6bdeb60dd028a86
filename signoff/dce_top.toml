include = "signoff/dce_top.limits.toml"
design = "designs/dce_top.json"

[files]
synth = "build/top/orfs/results/asap7/dce_top/base/1_2_yosys.v"
odb = "build/top/orfs/results/asap7/dce_top/base/6_final.odb"
gds = "build/top/orfs/results/asap7/dce_top/base/6_final.gds"

# Budgets that the specification's limits leave out. stripe_ready goes back to
# the receive-link logic across the die and gets the stripe input's 445 ps; irq
# is registered on the AXI side and gets the AXI output budget; in shift mode
# every functional port is static and gets the scan ports' budget.
[[timing.port]]
name = "stripe_ready"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dce_slice"
lef = "build/top/views/dce_slice.lef"
gds = "build/slice/results/asap7/dce_slice/base/6_final.gds"
lib = { slow = "build/top/views/dce_slice_slow.lib", typical = "build/top/views/dce_slice_typical.lib", fast = "build/top/views/dce_slice_fast.lib" }
report = "build/signoff/dce_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only (interface, AXI4-Lite port), so bit 0 of both responses is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_q"]
reason = "the chip reset is asynchronous at its pin and enters the core domain only through the two-flop synchronizer dce_reset_sync (specification, resets)"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "scan_in[0] to scan_in[47] pass straight to the slices' chains. In func, scan_en is 0 by case analysis, so the slices' first scan flops take their functional data and the scan inputs are unused; they move only in shift, where the shift constraints time them against scan_clk"
