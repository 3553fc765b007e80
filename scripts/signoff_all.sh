#!/usr/bin/env bash
# Sign-off of the built design: the sign-off command and the project's own checks
# Every step runs whatever the ones before gave; the script fails if any step failed. Each step's log
# is in build/signoff/steps/. Run from make signoff, after make final.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/bpm/results/sky130hd/bpm/base
steps=build/signoff/steps
mkdir -p "$steps"
rm -f "$steps"/*.result

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$steps/$name.log" 2>&1; then
        echo "=== $name: pass ($((SECONDS - start)) s)"
        echo pass > "$steps/$name.result"
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        echo fail > "$steps/$name.result"
    fi
    tail -n 3 "$steps/$name.log"
}

# The ECO stage's record: every round it ran, and none that failed
step eco bash -c 'cat build/bpm/eco/result && ! grep -q "^failed" build/bpm/eco/result'

# Run the own checks that read only the final database and netlists beside the sign-off command
# They take about 35 minutes one after another (closure run 4), within the command's hour.
own_checks() {
    step scan-shift bash scripts/scan_shift.sh "$results/6_final.odb"
    step four-state-rtl bash scripts/four_state.sh rtl
    step four-state-netlist bash scripts/four_state.sh "$results/6_final.v"
    step stop-runs-netlist bash scripts/stop_runs.sh "$results/6_final.v"
    step sram-drivers yosys -q -c scripts/check_sram_drivers.tcl
    step clocks openroad -exit -no_init scripts/check_clocks.tcl
    step floorplan openroad -exit -no_init -threads "${NUM_CORES:-4}" scripts/check_floorplan.tcl
}
own_checks > "$steps/own_checks.out" 2>&1 &
own=$!

# The command exits 0 on SIGNOFF OPEN too (closure run 4), so the step passes only on SIGNOFF PASS
step signoff bash -c 'signoff run signoff/bpm.toml -j "$1" --out build/signoff/bpm | tee build/signoff/verdict.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^SIGNOFF PASS" build/signoff/verdict.log' _ "${ROUTE_CORES:-8}"
wait "$own"
cat "$steps/own_checks.out"

# The hand-off views take the sign-off command's parasitics
step handoff bash scripts/handoff.sh
step check-views python3 scripts/check_views.py build/bpm/handoff

# Count the steps that did not pass
steps_run=$(ls "$steps"/*.result | wc -l)
failed=$(grep -L -x pass "$steps"/*.result | wc -l)
echo "signoff_all: $steps_run steps, $failed failed"
[ "$steps_run" -eq 11 ] && [ "$failed" -eq 0 ]
