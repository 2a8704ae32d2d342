#!/bin/sh
# Hand-off view run

script=$1
log=$2
threads=$3

# Stop a run after 30 minutes, so that a hung run fails its view rather than stalling the target
mkdir -p "$(dirname "$log")"
timeout 1800 laypnr -threads "$threads" -no_splash -exit "$script" > "$log" 2>&1
status=$?

# Fail on an error that the script survived, and show the router's own messages
if [ $status -eq 0 ] && grep -q '^\[ERROR' "$log"; then
    status=1
fi
if [ $status -ne 0 ]; then
    if grep -q '^\[ERROR\|^Error' "$log"; then
        grep '^\[ERROR\|^Error' "$log" | head -5
    else
        tail -3 "$log"
    fi
fi
exit $status
