# Revision A1 of the slice, a metal-only change of the routed A0 slice. Its sources are the A0
# RTL and bench with the patches in eco/ applied by make a1-src (eco/a1.mk), and its layout and
# netlists are built by the rules of eco/a1_eco.mk under build/a1/rmt_slice.
include = "signoff/rmt_slice.limits.toml"
design = "designs/rmt_slice_a1.json"
patience = 3.0

# written by the physical ECO: the A1 netlist resynthesized from the patched RTL, and the ECO's layout
[files]
synth = "build/a1/rmt_slice/netlist.v"
odb = "build/a1/rmt_slice/final.odb"
gds = "build/a1/rmt_slice/final.gds"

# the routed A0 slice is the start, and only wires and vias may change
[frozen]
start = "build/rmt_slice/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only respin: every layer below M1 matches A0, and no cell is added, moved or resized, so the changed logic is built from the spare cells of A0"

[[macro]]
name = "fakeram_256x64"
model = ["build/a1/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/a1/src/tb/macros/fakeram7_64x28.v"]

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

# port budgets of the slice, derived from the top's in the constraints' own notes

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.04]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 3.04]

[[timing.port]]
name = ["rst_n", "cmd_*"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["cmd_ack", "rsp_*", "evt_*", "init_done"]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.473]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.19]
output_ns = [0.0, 3.19]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
