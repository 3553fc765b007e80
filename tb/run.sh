#!/usr/bin/env bash
# Testbench build and runs
# Usage: tb/run.sh [PLUSARGS ...]   (default: the plusargs entries of design.json)
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# Gather the design sources and the plusargs entries
sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# Start the design and bench from random values when RANDOM_START=1, as gate-level sign-off does
random_build=()
random_run=()
if [ "${RANDOM_START:-0}" = 1 ]; then
    random_build=(--x-assign unique --x-initial unique)
    random_run=(+verilator+rand+reset+2 +verilator+seed+$((RANDOM + 1)))
fi

# Build the bench with the local macro and cell models
echo "tb: building"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
        "${random_build[@]}" --top-module bpm_tb -Mdir "$build/obj" -o bpm_tb \
        tb/models/*.v "${sources[@]}" tb/bpm_tb.sv > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "tb: build FAIL"
    exit 1
fi

# Run one entry with the core period added last, and judge it as sign-off does
run_one() {
    local plusargs="$1"
    local name
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
    local log="$build/logs/$name.log"
    local start
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bpm_tb" $plusargs "${random_run[@]}" +period_ns=13.333 > "$log" 2>&1
    local code=$?
    local seconds
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Take the last line before Verilator's closing lines, leaving out figures
    local last
    last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE |^\s*$' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
        printf "tb: %s PASS (%.2f s)\n" "$name" "$seconds"
    else
        grep -E "^ERROR" "$log" | head -5
        printf "tb: %s FAIL (%.2f s, exit %s, log %s)\n" "$name" "$seconds" "$code" "$log"
        return 1
    fi
}

# Run three entries at a time
echo "tb: ${#runs[@]} runs"
failed=0
pids=()
for plusargs in "${runs[@]}"; do
    run_one "$plusargs" &
    pids+=($!)
    if [ ${#pids[@]} -ge 3 ]; then
        wait "${pids[0]}" || failed=$((failed + 1))
        pids=("${pids[@]:1}")
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
done
grep -h "^FIGURE" "$build"/logs/*.log 2>/dev/null
echo "tb: ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
