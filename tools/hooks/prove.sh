#!/bin/sh
# Equivalence of a netlist with its RTL, scan held off

top=$1
folder=$2
rtl=$3
netlist=$4
stages=$5
libraries=$6
threads=$7

# Work in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lib_args="--lib $kit"
for lib in $libraries; do lib_args="$lib_args --lib $lib"; done

# Write the reference without the scan outputs, which the RTL ties to 0
echo "prove: reference of $top"
gatesyn ref --top "$top" $lib_args --remove-port scan_out --findings "$folder/in/findings.txt" \
    -o "$folder/in/ref.v" $rtl > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# Copy the netlist without its scan outputs
echo "prove: netlist $netlist without scan_out"
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?scan_out\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
open(sys.argv[2], "w").write(header + body)
PYTHON
cp -r "$stages" "$folder/in/stages"

# Write the job and run the checker in its folder. An x of the golden may be any value (golden_x: dont_care), and
# the pass line says so. The lane's x is the read of fifo_stored at read_pointer 15 in lane_input, which the FIFO's
# 15 entries do not hold and the pointer, wrapping at 14, never reaches; synthesis may give it any value. With the
# x free, the checker found no relation between the registers in 900 s once release 1.4's clock gates were in
# (exit 2). With it a don't-care, the lane proves in seconds, and a netlist with one nand2 turned into a nor2 fails
# (exit 1).
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(for lib in $kit $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "prove: checking $top"
cd "$folder" && eqcheck --config job.yaml
status=$?
echo "prove: $top exit $status"
exit $status
