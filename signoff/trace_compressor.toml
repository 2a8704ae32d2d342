include = "signoff/trace_compressor.limits.toml"
design = "designs/trace_compressor.json"

[files]
synth = "build/trace_compressor/1_synth.v"
def = "build/trace_compressor/6_final.def"
gds = "build/trace_compressor/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trace_compressor/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/trace_compressor/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trace_compressor/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "trace_lane"
lef = "build/trace_lane/trace_lane.lef"
gds = "build/trace_lane/6_final.gds"
report = "build/signoff/trace_lane/report.json"
lib = { slow = "build/trace_lane/trace_lane_slow.lib", typical = "build/trace_lane/trace_lane_typ.lib", fast = "build/trace_lane/trace_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "every access reads or writes a whole 32-bit register, so the byte address within the word is ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so htrans[1] alone decides whether a transfer is taken"

[[allow]]
what = "unread_input"
names = ["hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 10; the widest writable fields, the threshold and the read pointer, hold 11 bits"
