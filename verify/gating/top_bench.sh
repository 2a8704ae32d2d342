#!/bin/sh
# Gating checks of the top on the testbench

set -u
mode=$1
folder=$2
checks=verify/gating/top_checks.sv
tests="workload latency bist bist_fault reset offsets drain overload enable timing contention flush"
slow_tests="bist bist_fault"
flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
    -Wno-ZERODLY --binary --top-module trace_compressor_tb --x-initial unique --x-assign unique --assert"

# Compile the testbench from a file list, with the checks bound in
compile() {
    mkdir -p "$1"
    echo "gating-top: compiling $2 with the checks into $1"
    # shellcheck disable=SC2086
    if ! verilator $flags -f "$2" "$checks" --Mdir "$1/obj" -j 4 > "$1/build.log" 2>&1; then
        tail -20 "$1/build.log"
        echo "FAIL gating-top: the testbench did not compile"
        return 1
    fi
}

# Run one test at one period, failing on a failed test or a fired assertion
run_test() {
    log="$1/$2_$3.log"
    "$1/obj/Vtrace_compressor_tb" +verilator+seed+1 +test="$2" +period_ns="$3" > "$log" 2>&1
    status=$?
    fired=$(grep -c -e "%Error" -e "Assertion failed" "$log")
    if [ $status -eq 0 ] && [ "$fired" -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
        echo "PASS $2 at $3 ns: $(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g')"
        return 0
    fi
    echo "FAIL $2 at $3 ns: exit $status, $fired error lines"
    grep -m5 -e "%Error" -e "BENCH FAIL" "$log"
    return 1
}

case $mode in
run)
    compile "$folder" tb/files.f || exit 1
    failed=0
    for test in $tests; do
        run_test "$folder" "$test" 6.666 || failed=$((failed + 1))
    done
    for test in $slow_tests; do
        run_test "$folder" "$test" 7.518 || failed=$((failed + 1))
    done
    if [ $failed -ne 0 ]; then
        echo "FAIL gating-top: $failed runs failed"
        exit 1
    fi
    echo "PASS gating-top: every test at 6.666 ns and the memory tests at 7.518 ns passed with no assertion fired"
    ;;
bad)
    failed=0
    cases=$(ls tests/cases/gating_top_bad_*.patch 2>/dev/null)
    if [ -z "$cases" ]; then
        echo "FAIL gating-top-bad: no cases in tests/cases"
        exit 1
    fi
    for patch in $cases; do
        name=$(basename "$patch" .patch)
        test=$(sed -n 's/^# test: //p' "$patch")
        expected=$(sed -n 's/^# fails with: //p' "$patch")
        work="$folder/$name"
        echo "gating-top-bad: $name, test $test"

        # Patch a copy of the RTL and point the file list at it
        rm -rf "$work"
        mkdir -p "$work"
        cp -r rtl "$work/rtl"
        if [ -z "$test" ] || [ -z "$expected" ] || ! patch -s -p1 -d "$work" < "$patch"; then
            echo "FAIL $name: the case has no test or message, or its patch does not apply"
            failed=$((failed + 1))
            continue
        fi
        sed "s|^rtl/|$work/rtl/|" tb/files.f > "$work/files.f"
        if ! compile "$work" "$work/files.f"; then
            failed=$((failed + 1))
            continue
        fi

        # Expect the named check to fire
        log="$work/${test}_6.666.log"
        "$work/obj/Vtrace_compressor_tb" +verilator+seed+1 +test="$test" +period_ns=6.666 > "$log" 2>&1
        status=$?
        if [ $status -ne 0 ] && grep "%Error" "$log" | grep -qF "$expected"; then
            echo "PASS $name: $(grep "%Error" "$log" | grep -m1 -F "$expected" | sed 's/.*Assertion failed[^:]*: //')"
        else
            echo "FAIL $name: exit $status without the assertion '$expected'"
            grep -m3 "%Error" "$log"
            failed=$((failed + 1))
        fi
    done
    if [ $failed -ne 0 ]; then
        echo "FAIL gating-top-bad: $failed cases were not caught"
        exit 1
    fi
    echo "PASS gating-top-bad: every broken gate or property fired its own assertion"
    ;;
*)
    echo "usage: top_bench.sh run|bad FOLDER"
    exit 1
    ;;
esac
