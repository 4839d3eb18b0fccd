#!/usr/bin/env bash
# Stream the final layout
set -euo pipefail

build=${BUILD_DIR:-build/pupil_tracker}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build/objects"

# Point the KLayout technology at the LEFs, relative to the DEF's folder
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"); done
lefs+=("$platform/lef/fakeram7_2048x39.lef" "$platform/lef/fakeram_256x64.lef")
echo "gds: writing $build/objects/klayout.lyt"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$build/objects/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# Merge the cell layouts. The macros have no layout, so they stay empty cells.
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
echo "gds: streaming $build/7_final.def"
rm -f "$build/7_final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pupil_tracker -rd in_def="$build/7_final.def" \
    -rd in_files="$cells" -rd seal_file="" -rd out_file="$build/7_final.gds" \
    -rd tech_file="$build/objects/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/7_final.gds" || { echo "gds: no GDS written"; exit 1; }
echo "gds: $build/7_final.gds written"
