include = "signoff/dce_slice.limits.toml"
design = "designs/dce_slice.json"

[files]
synth = "build/slice/results/asap7/dce_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/dce_slice/base/6_final.odb"
gds = "build/slice/results/asap7/dce_slice/base/6_final.gds"

# slice port budgets, as frozen in constraints/dce_slice_budgets.tcl
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_write"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_read"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_word"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_addr*"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_wdata*"
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.21]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_rdata*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fm_rvalid"
modes = ["func"]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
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

[[mode]]
name = "func"
sdc = ["constraints/dce_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate, divider or reset synchronizer of its own, so nothing in it depends on the test mode; the pin keeps the spine-edge port list that the interface specifies"

# the slice alone against the reference model, with resets inside stripes
[[extra_bench]]
top = "dce_slice_tb"
files = ["model/dce_model.sv", "tb/dce_slice_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=resets +seed=2", "+test=resets +seed=3", "+test=random +seed=4 +stripes=40"]

# hand-off views of run r20, as make slice-handoff writes them
[[rebuilt]]
committed = "views/dce_slice/*.lef"
built = "build/handoff/dce_slice/*.lef"

[[rebuilt]]
committed = "views/dce_slice/*.lib"
built = "build/handoff/dce_slice/*.lib"

[[rebuilt]]
committed = "views/dce_slice/*.sdc"
built = "build/handoff/dce_slice/*.sdc"
