include = "signoff/rmt_slice.limits.toml"
design = "designs/rmt_slice.json"
patience = 3.0

[files]
synth = "build/rmt_slice/netlist.v"
odb = "build/rmt_slice/final.odb"
gds = "build/rmt_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/rmt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmt_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
