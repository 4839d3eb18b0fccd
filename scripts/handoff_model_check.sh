#!/usr/bin/env bash
# Timing model check
set -euo pipefail
cd "$(dirname "$0")/.."
view=${1:?usage: handoff_model_check.sh MODE_CORNER [MODEL.lib [EARLY.lib]]}
mode=${view%_*}
corner=${view#*_}
handoff=${HANDOFF_DIR:?HANDOFF_DIR is not set}
library=${2:-$handoff/lib/pupil_tracker_${view}.lib}
early=${3:-$handoff/lib/pupil_tracker_${view}_early.lib}
out=${HANDOFF_CHECK_DIR:-$handoff/check}/$view
margin=${HANDOFF_MARGIN_PS:-10}
mkdir -p "$out"

fail() {
    echo "FAIL model $mode $corner: $*"
    exit 1
}

for file in "$handoff/work/$mode.boundary.sdc" "$handoff/spef/pupil_tracker.$corner.spef" "$handoff/netlist/pupil_tracker.v" "$library" "$early"; do
    [ -s "$file" ] || fail "$file is missing"
done

# Time the ports of the flat layout, then of the model alone
echo "model-check: $mode at $corner, flat layout"
PORT_TIMING_SIDE=flat PORT_TIMING_MODE=$mode PORT_TIMING_CORNER=$corner PORT_TIMING_SDC=$handoff/work/$mode.boundary.sdc \
    PORT_TIMING_SPEF=$handoff/spef/pupil_tracker.$corner.spef PORT_TIMING_OUT=$out/flat.tsv FINAL_DB=${FINAL_DB:?FINAL_DB is not set} \
    openroad -no_init -exit scripts/handoff_port_timing.tcl > "$out/flat.log" 2>&1 || { tail -5 "$out/flat.log"; fail "flat timing stopped, log in $out/flat.log"; }
grep -E '^(port timing|worst slack)' "$out/flat.log" || true
echo "model-check: $mode at $corner, model $library, early view $early"
PORT_TIMING_SIDE=model PORT_TIMING_MODE=$mode PORT_TIMING_CORNER=$corner PORT_TIMING_SDC=$handoff/work/$mode.boundary.sdc \
    PORT_TIMING_LIB=$library PORT_TIMING_EARLY_LIB=$early PORT_TIMING_NETLIST=$handoff/netlist/pupil_tracker.v PORT_TIMING_OUT=$out/model.tsv \
    sta -no_splash -exit scripts/handoff_port_timing.tcl > "$out/model.log" 2>&1 || { tail -5 "$out/model.log"; fail "model timing stopped, log in $out/model.log"; }
grep -E '^(port timing|worst slack)' "$out/model.log" || true

# Compare port by port
python3 scripts/handoff_compare.py --flat "$out/flat.tsv" --model "$out/model.tsv" --label "$mode $corner" --margin-ps "$margin" \
    --summary "$out/spread.tsv"
