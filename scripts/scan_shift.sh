#!/usr/bin/env bash
# Scan shift simulation of every chain
# Usage: scan_shift.sh [DATABASE.odb | NETLIST.v] [PLUSARGS ...]
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
results=build/bpm/results/sky130hd/bpm/base
target="${1:-}"
if [ -z "$target" ]; then
    target=$results/6_final.odb
    [ -f "$target" ] || target=$results/3_place.odb
fi
shift || true
extra=("$@")

fail() {
    echo "scan: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ -f "$target" ] || fail "no file $target"
name=$(basename "$target")
out=build/scansim/${name%.*}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/chain_*.txt "$out"/chains.txt "$out"/scan_probes.vh "$out"/sim.vvp
start=$(date +%s)

# Trace the chains and write the netlist
echo "scan: tracing the chains of $target"
if ! SCAN_DB="$target" SCAN_OUT="$out" openroad -exit -no_init -no_splash -threads 1 \
        tests/scan/scan_trace.tcl > "$out/trace.log" 2>&1; then
    grep -E "^\[(INFO|WARNING|ERROR) FLW-11|^Error" "$out/trace.log"
    fail "trace failed, log $out/trace.log"
fi
grep -E "^\[(INFO|WARNING) FLW-11" "$out/trace.log"

# Pass the chain lengths, clocks and soft reset positions to the testbench
plusargs=()
while read -r first second third rest; do
    case "$first" in
        [0-7])
            plusargs+=("+length$first=$second" "+clock$first=$third")
            ;;
        ADC_RESET)
            plusargs+=("+soft0_chain=$second" "+soft0_position=$third")
            ;;
        LINK_RESET)
            plusargs+=("+soft1_chain=$second" "+soft1_position=$third")
            ;;
    esac
done < "$out/chains.txt"

# Build with the kit's functional cell models and the project's SRAM models
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
echo "scan: building"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s scan_shift_tb -o "$out/sim.vvp" \
        tests/scan/scan_shift_tb.sv "$out/bpm.v" tb/models/sky130_sram_*.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1; then
    grep -v "Timing checks are not supported" "$out/build.log" | head -20
    fail "build failed, log $out/build.log"
fi

# Shift
# Plusargs from the command line go first, so they override the traced ones (+length2=1726).
echo "scan: simulating"
vvp -n "$out/sim.vvp" "${extra[@]}" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
echo "scan: $(( $(date +%s) - start )) s in all, logs in $out"
[ "$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1)" = "SCAN SHIFT PASS" ] || exit 1
