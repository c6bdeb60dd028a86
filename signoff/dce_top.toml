include = "signoff/dce_top.limits.toml"
design = "designs/dce_top.json"

[files]
synth = "build/top/results/asap7/dce_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/dce_top/base/6_final.odb"
gds = "build/top/results/asap7/dce_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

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
