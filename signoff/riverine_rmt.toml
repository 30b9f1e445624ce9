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

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_buffer.read_gray", "g_slice[*].u_buffer.write_gray", "u_ahb.flush_req", "u_ahb.req_phase", "u_read_return.ack_phase", "u_reset_ctrl.core_ready", "u_reset_ctrl.u_sync_flush_req.stage2", "u_slice*.init_done"]
reason = "Gray-coded command buffer pointers, the flush handshake, the request and acknowledge toggles, the core-ready flag and each slice's init_done, each through a two-stage synchronizer (plan, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_slice", "u_ahb.req_counter", "u_ahb.req_table"]
to = ["u_read_return.select_slice", "u_read_return.select_counter", "u_read_return.read_table"]
reason = "request fields, held stable while the request toggle is pending and loaded when its synchronized copy changes (plan, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_read_return.response_data", "u_read_return.response_error"]
reason = "response register, held stable while the acknowledge toggle is pending and read when its synchronized copy changes (plan, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["g_slice[*].u_buffer.g_word[*].word"]
reason = "command buffer storage, written in the hclk domain and read in the core domain only where the synchronized write pointer shows it full (plan, section Crossings)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on ahb_htrans[1]; SEQ and NONSEQ are taken alike (interface specification, section AHB-Lite transfers)"

[[fault]]
patch = "tests/faults/xprop_output_valid_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
patch = "tests/faults/fabric_reset_raw_push.patch"
command = "make fabric-reset"
says = "FABRIC RESET FAIL"

[[fault]]
patch = "tests/faults/cmd_valid_core_reset.patch"
fails = "bench:run/test=core_reset"
