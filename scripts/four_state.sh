#!/usr/bin/env bash
# Four-state reset simulation in Icarus
# Usage: four_state.sh rtl | four_state.sh NETLIST.v
set -euo pipefail
cd "$(dirname "$0")/.."

target="${1:-rtl}"
out=build/four_state/$(basename "$target" .v)
mkdir -p "$out"

# Gather the design sources
models=(tb/models/*.v)
if [ "$target" = rtl ]; then
    sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
    cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources=("$target" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
    models=(tb/models/sky130_sram_*.v)
fi

# Build and run
# The kit's flops and latches get 1 ns from clock to output, and buffers none, so every branch of a
# netlist's clock tree switches before any flop output moves. With no delay at all, flops five cells
# down the tree changed an SRAM's pins ahead of its own clock edge, eight cells down, and the model
# dropped writes.
echo "four-state: building $target"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim.vvp" \
    tests/four_state/four_state_tb.sv "${models[@]}" "${sources[@]}" 2>&1 | tee "$out/build.log"
echo "four-state: simulating"
vvp -n "$out/sim.vvp" +turns=16 | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"
