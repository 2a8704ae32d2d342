#!/bin/sh
# Port register clocks of a routed level

level=$1
database=$2
parasitics=$3
sdc=$4
libraries=$5
report=$6
log=$7

# Time out after 15 minutes, since a hung run must fail rather than stall the check
rm -f "$report"
mkdir -p "$(dirname "$report")" "$(dirname "$log")"
echo "targets: port clocks of $level from $database"
TARGETS_LEVEL=$level TARGETS_DB=$database TARGETS_SPEF=$parasitics TARGETS_SDC=$sdc \
    TARGETS_LIBS="$libraries" TARGETS_REPORT=$report \
    timeout 900 laypnr -threads 4 -no_splash -exit verify/targets/port_clocks.tcl > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "targets: port clocks of $level exit $status"
fi
exit $status
