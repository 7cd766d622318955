#!/usr/bin/env bash
# Build and run the intra_lane testbench
set -u -o pipefail
cd "$(dirname "$0")/.."

build=build/bench
runs="smoke workload ahb core_reset fabric_reset stream_errors edges lossless banks extremes early_slot abandoned"
if [ $# -gt 0 ]; then
    runs="$*"
fi
mkdir -p "$build/logs"

# Compile the design and the bench, packages first
sources="rtl/intra_pkg.sv"
for file in rtl/*_pkg.sv; do
    if [ "$file" != rtl/intra_pkg.sv ]; then
        sources="$sources $file"
    fi
done
for file in rtl/*.sv; do
    case "$file" in
        *_pkg.sv) ;;
        *) sources="$sources $file" ;;
    esac
done
sources="$sources $(ls sim/*.sv) $(ls tb/*.sv)"

echo "building $build/obj/intra_lane_tb"
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module intra_lane_tb --Mdir "$build/obj" -o intra_lane_tb \
    $sources > "$build/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 40 "$build/logs/build.log"
    echo "build failed, see $build/logs/build.log"
    exit 1
fi

# Run every case and judge it by its last line
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
    log="$build/logs/$run.log"
    start=$(date +%s.%N)
    "$build/obj/intra_lane_tb" "+test=$run" +period_ns=1 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -e "^- " -e "^FIGURE " -e "^[[:space:]]*$" "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    figure=$(grep "^FIGURE" "$log" | tr '\n' ' ')
    printf "%-14s %s %6.1f s  %s\n" "$run" "$result" "$seconds" "$figure"
    if [ $result = FAIL ]; then
        grep -e MISMATCH -e "BENCH FAIL" -e "%Error" "$log" | head -n 5 | sed 's/^/    /'
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
