include = ["signoff/riverine_rmt.limits.toml", "signoff/riverine_rmt.power.toml"]
design = "designs/riverine_rmt.json"
patience = 4.0

[files]
synth = "build/riverine_rmt/netlist.v"
odb = "build/riverine_rmt/final.odb"
gds = "build/riverine_rmt/final.gds"

[[macro]]
name = "rmt_slice"
lef = "build/rmt_slice/views/rmt_slice.lef"
gds = "build/rmt_slice/final.gds"
lib = { slow = "build/rmt_slice/views/rmt_slice_slow.lib", typical = "build/rmt_slice/views/rmt_slice_typical.lib", fast = "build/rmt_slice/views/rmt_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/riverine_rmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riverine_rmt_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# scan ports in functional mode, where the specification gives no budget: 30% of their clock, as in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is an asynchronous input, synchronized by two stages"

[[fault]]
patch = "tests/faults/xprop_output_valid_reset.patch"
command = "make xprop"
says = "XPROP FAIL"
