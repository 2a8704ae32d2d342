#!/bin/sh
# Gate-level memory BIST run

lane=$1
top=$2
folder=$3
case_file=$4
threads=4
limit=1200
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Clear the last run's results, so that a run that cannot start leaves no log
mkdir -p "$folder"
rm -f "$folder/gate_bist.log" "$folder/status"

# Check the inputs
for file in "$lane" "$top" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" verify/gate_bist/files.f $case_file; do
    if [ ! -f "$file" ]; then
        echo "gate_bist: missing $file"
        exit 1
    fi
done
if ! command -v poppy > /dev/null; then
    echo "gate_bist: poppy not found"
    exit 1
fi
case_args=
if [ -n "$case_file" ]; then
    case_args="-f $case_file"
fi

# Run the bench on both netlists
# The kit's cell file defines the clock gate as well, so it is read as a
# library (-v), and the testbench's clock gate model serves every instance.
echo "gate_bist: $top with $lane${case_file:+, case $case_file}"
begin=$(date +%s)
{
    timeout $limit poppy sim --timescale 1ns/1ps -nospecify --seed 1 --threads $threads --build-threads $threads \
        --top gate_bist_tb -f verify/gate_bist/files.f -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
        "$lane" "$top" $case_args 2>&1
    echo $? > "$folder/status"
} | tee "$folder/gate_bist.log"
status=$(cat "$folder/status" 2> /dev/null || echo 1)
echo "gate_bist: simulator exit $status after $(( $(date +%s) - begin )) s"
if [ "$status" = 124 ]; then
    echo "gate_bist: stopped at the $limit s limit"
fi
exit "$status"
