#!/bin/sh
# Four-state reset simulation

list=$1
bench=$2
log=$3
shift 3

# Run from the list's folder, every register and net starting at X, without the cells' timing
cd "$(dirname "$list")" || exit 1
poppy sim -f "$list" --top "$bench" -nospecify --timescale 1ns/1ps --threads 4 --seed 1 "$@" > "$log" 2>&1
