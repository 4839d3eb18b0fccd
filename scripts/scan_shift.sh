#!/usr/bin/env bash
# Scan shift simulation on a netlist
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:?usage: scan_shift.sh NETLIST.v CHAINS.tsv}
chains=${2:?usage: scan_shift.sh NETLIST.v CHAINS.tsv}
out=${SCAN_SHIFT_DIR:-${BUILD_DIR:-build/pupil_tracker}/scan_shift}
mkdir -p "$out"

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

for file in "$netlist" "$chains"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# Count flops and inversions of each chain
echo "scan-shift: reading $chains"
awk -F '\t' -v file="$chains" '
    /^[[:space:]]*(#|$)/ { next }
    !header {
        if ($0 != "chain\tposition\tinstance\tcell\tkind\tclock\tin_pin\tout_pin\tinverting") { bad = "header " $0; exit 1 }
        header = 1; next
    }
    NF != 9 || $1 !~ /^[0-9]+$/ || ($5 != "flop" && $5 != "lockup") || ($9 != 0 && $9 != 1) { bad = "line " NR ": " $0; exit 1 }
    { flops[$1] += ($5 == "flop"); parity[$1] = (parity[$1] + $9) % 2 }
    END {
        if (bad != "") { print "cannot read " file ", " bad > "/dev/stderr"; exit 1 }
        for (chain in flops) print chain, flops[chain], parity[chain]
    }' "$chains" | sort -n > "$out/chains.txt" || fail "cannot read $chains"
[ "$(wc -l < "$out/chains.txt")" -eq 16 ] || fail "$(wc -l < "$out/chains.txt") chains in $chains, 16 expected"

# Make cell models in every threshold flavour
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "no cell models in $cells"
models=()
for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells"/empty.v tb/sequential_cells.v; do
        target="$out/$(basename "$file" .v)_$flavour.v"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^primitive/,/^endprimitive/d' "$file" > "$target"
        models+=("$target")
    done
done
macros=(tb/fakeram7_2048x39.sv tb/fakeram_256x64.sv)

# Compile and run
echo "scan-shift: compiling $netlist with Icarus"
start=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.sv "${macros[@]}" "${models[@]}" "$netlist" > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "compile"; }
echo "scan-shift: compiled in $((SECONDS - start)) s"
start=$SECONDS
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/run.log" || fail "simulation stopped, log in $out/run.log"
echo "scan-shift: simulated in $((SECONDS - start)) s"
grep -q "^SCAN-SHIFT PASS" "$out/run.log" || fail "no pass, log in $out/run.log"
