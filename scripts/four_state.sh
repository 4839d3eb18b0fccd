#!/usr/bin/env bash
# Four-state reset check in Icarus on a netlist or the RTL
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:?usage: four_state.sh NETLIST.v [PLUSARG...]}
shift
out=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$out"

if [ "$netlist" != rtl ] && [ ! -s "$netlist" ]; then
    echo "FOUR-STATE FAIL: $netlist is missing"
    exit 1
fi

# Make cell models for every threshold flavour from the kit's RVT models, with
# empty ones for the taps, fill and decaps of a final netlist
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
        target="$out/$(basename "$file" .v)_$flavour.v"
        if [ "$flavour" = R ]; then
            cp "$file" "$target"
        else
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^primitive/,/^endprimitive/d' "$file" > "$target"
        fi
        models+=("$target")
    done
done

if [ "$netlist" = rtl ]; then
    mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
else
    design=("$netlist")
fi

echo "four-state: compiling ${#design[@]} design file(s) with Icarus"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    tb/four_state_tb.sv tb/fakeram7_2048x39.sv tb/fakeram_256x64.sv "${models[@]}" "${design[@]}" \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }
echo "four-state: simulating"
vvp -n "$out/four_state.vvp" "$@" | tee "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
