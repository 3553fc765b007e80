#!/usr/bin/env bash
# Hand-off views of bpm
set -euo pipefail
cd "$(dirname "$0")/.."

# Inputs and output folder
# HANDOFF_GDS=none leaves the GDS out, and HANDOFF_PARASITICS=placement serves trials on a placed database.
results=build/bpm/results/sky130hd/bpm/base
out=${HANDOFF_DIR:-build/bpm/handoff}
odb=${HANDOFF_ODB:-$results/6_final.odb}
gds=${HANDOFF_GDS:-$results/6_final.gds}
signoff_spef=${HANDOFF_SIGNOFF_SPEF:-build/signoff/bpm/parasitics}
threads=${NUM_CORES:-4}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

export PROJECT_DIR=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export SRAM_LIBS="build/bpm/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib build/bpm/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
case "$out" in
    /*) HANDOFF_DIR=$out ;;
    *) HANDOFF_DIR=$PWD/$out ;;
esac
export HANDOFF_DIR
export HANDOFF_ODB=$odb

for file in "$odb" $SRAM_LIBS; do
    if [ ! -f "$file" ]; then
        echo "handoff: $file is missing" >&2
        exit 1
    fi
done
case "$HANDOFF_DIR" in
    "$PWD"/build/*) ;;
    *) echo "handoff: $out is not under build/" >&2; exit 1 ;;
esac

# Pick the parasitics
# The sign-off run's SPEF serves only if it is newer than the database and covers every corner;
# otherwise each corner is extracted here with the kit's rules for its RC corner.
if [ -n "${HANDOFF_PARASITICS:-}" ]; then
    parasitics=$HANDOFF_PARASITICS
else
    parasitics=$PWD/$signoff_spef
    for corner in $corners; do
        if [ ! "$signoff_spef/$corner.spef" -nt "$odb" ]; then
            parasitics=extract
        fi
    done
fi
export HANDOFF_PARASITICS=$parasitics
echo "handoff: $odb into $out, parasitics from $parasitics"

rm -rf "$HANDOFF_DIR"
mkdir -p "$HANDOFF_DIR"/lib "$HANDOFF_DIR"/spef "$HANDOFF_DIR"/sdc "$HANDOFF_DIR"/logs

# Run one openroad session of flow/handoff.tcl
session() {
    local name=$1
    local begin=$SECONDS
    shift
    if ! env "$@" openroad -exit -no_init -threads "$threads" flow/handoff.tcl > "$HANDOFF_DIR/logs/$name.log" 2>&1; then
        tail -n 20 "$HANDOFF_DIR/logs/$name.log" >&2
        echo "handoff: $name FAILED ($((SECONDS - begin)) s)" >&2
        exit 1
    fi
    grep '^handoff:' "$HANDOFF_DIR/logs/$name.log" || true
    echo "handoff: $name done ($((SECONDS - begin)) s)"
}

# Copy the GDS
# The flow's GDS already holds the SRAM layouts, merged when it was streamed.
if [ "$gds" = none ]; then
    echo "handoff: GDS left out"
else
    if [ ! -f "$gds" ]; then
        echo "handoff: $gds is missing" >&2
        exit 1
    fi
    cp "$gds" "$HANDOFF_DIR/bpm.gds"
    echo "handoff: copied $gds"
fi

# Write the abstract and the netlists
session views HANDOFF_STEP=views

# Write parasitics and a timing model for each corner, one session each
# With several corners loaded, the fast model would get the slow corner's delays.
for corner in $corners; do
    session "$corner" HANDOFF_STEP=corner HANDOFF_CORNER="$corner"
done

# Write the scan shift constraints
session shift HANDOFF_STEP=sdc HANDOFF_MODE=shift

# Describe the views
{
    echo "bpm hand-off views"
    echo
    echo "Written by scripts/handoff.sh from $odb, commit $(git describe --always --dirty 2>/dev/null || echo unknown)."
    case "$parasitics" in
        placement) echo "Parasitics: placement estimates, the same at every corner (a trial, not for use)." ;;
        extract) echo "Parasitics: extracted here with the kit's OpenRCX rules for each RC corner." ;;
        *) echo "Parasitics: the sign-off run's extraction ($signoff_spef), declared with the / divider." ;;
    esac
    echo
    echo "bpm.gds         layout with the SRAM layouts merged (a copy of the flow's GDS)"
    echo "bpm.lef         abstract: outline, pins, obstructions over every used layer, supply pins on met5"
    echo "bpm.v           netlist without supplies and without fill, tap and decap cells"
    echo "bpm_power.v     netlist with supplies and every cell"
    echo "lib/            timing models of the func mode, one per corner, each written in a session of its own"
    echo "spef/           parasitics per corner (ss max RC, tt nominal, ff min RC)"
    echo "sdc/            constraints of func and scan shift, written by write_sdc from the signed-off SDC;"
    echo "                the port budgets' reference registers were chosen at tt_025C_1v80"
    echo
    echo "The timing models hold the clock insertion delays (clocks propagated) and no OCV derate, since"
    echo "write_timing_model sets derates aside. Apply the chip's derates at the top. They are written with"
    echo "ideal input drive (no driving cell), so the chip's own drivers are not counted twice. The SRAMs have only a"
    echo "typical view, used at every corner. Each model's comment says whether any port path passes an"
    echo "SRAM, in which case its figures are estimates. VDD and VSS appear in the models as input pins"
    echo "without arcs."
    echo
    for corner in $corners; do
        grep -o 'comment : "[^"]*"' "$HANDOFF_DIR/lib/bpm_$corner.lib" | sed 's/^comment : /  /'
    done
} > "$HANDOFF_DIR/README"
if [ "$gds" = none ]; then
    sed -i '/^bpm.gds/d' "$HANDOFF_DIR/README"
fi
echo "handoff: views in $out"
