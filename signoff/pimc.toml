include = "signoff/pimc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pimc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc/base/6_final.odb"
gds = "build/flow/results/asap7/pimc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func/pimc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/pimc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"
