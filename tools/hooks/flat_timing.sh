#!/bin/sh
# Flat timing of one corner and mode

script=$1
log=$2
threads=$3

# Run the timing script, which reads its corner, mode and inputs from FLAT_*
mkdir -p "$(dirname "$log")"
laypnr -threads "$threads" -no_splash -exit "$script" > "$log" 2>&1
status=$?

# Stop on an error that the script survived, since its figures are then not to be trusted
if [ $status -eq 0 ] && grep -q '^\[ERROR' "$log"; then
    status=1
fi
if [ $status -ne 0 ]; then
    tail -20 "$log"
fi
exit $status
