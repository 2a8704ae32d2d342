include = "signoff/trace_lane_150.limits.toml"
design = "designs/trace_lane_150.json"

[files]
synth = "build/trace_lane/1_synth.v"
def = "build/trace_lane/6_final.def"
gds = "build/trace_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trace_lane/func_150.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/trace_lane/bist_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trace_lane/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets of the lane at 150 MHz, derived in the budgets document
[[timing.port]]
name = ["trace_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.25]

[[timing.port]]
name = ["rec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["lane_*", "drop_strobe", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["trace_pc[0]", "trace_pc[1]"]
reason = "the PC hash folds pc[31:2], since loads and stores come from word-aligned instructions; the port keeps the plan's 32 bits"

# Power of the lane on the workload run at the typical corner, at least a tenth below release 1.3's at 150 MHz
[[goal]]
figure = "power_mw"
max = 23.0
