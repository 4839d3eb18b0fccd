#!/usr/bin/env bash
# Clock slew check against the mode SDCs' clock-path limits
set -euo pipefail
cd "$(dirname "$0")/.."
constraints=${CONSTRAINTS_DIR:-constraints}
build=${BUILD_DIR:-build/pupil_tracker}
database=${FINAL_DB:-$build/7_final.odb}
out=${CLOCK_SLEW_DIR:-$build/clock_slew}
modes=(func shift capture bist tap)
corners=(SS TT FF)
mkdir -p "$out"

fail() {
    echo "FAIL clock_slew: $*"
    exit 1
}

[ -f "$database" ] || fail "$database is missing"

# Gather every mode SDC and the files it sources
files=()
pending=()
for mode in "${modes[@]}"; do
    [ -f "$constraints/$mode.sdc" ] || fail "$constraints/$mode.sdc is missing"
    pending+=("$constraints/$mode.sdc")
done
while [ ${#pending[@]} -gt 0 ]; do
    file=${pending[0]}
    pending=("${pending[@]:1}")
    [[ " ${files[*]} " == *" $file "* ]] && continue
    files+=("$file")
    while read -r line; do
        target=$(sed -E -n -e 's|^[[:space:]]*source[[:space:]]+\$sdc_dir/([A-Za-z0-9_.]+)[[:space:]]*$|'"$(dirname "$file")"'/\1|p' \
            -e 's|^[[:space:]]*source[[:space:]]+(/[A-Za-z0-9_./]+)[[:space:]]*$|\1|p' <<< "$line")
        [ -n "$target" ] || fail "cannot follow '$line' in $file"
        [ -f "$target" ] || fail "$target, sourced by $file, is missing"
        pending+=("$target")
    done < <(grep -E '^[[:space:]]*source[[:space:]]' "$file" || true)
done
echo "check_clock_slew: read ${#files[@]} files for ${#modes[@]} modes"

# Find clock-path limits, joining continued lines first
sdc_limits=$(for file in "${files[@]}"; do
    sed -e ':join' -e '/\\$/{N;s/\\\n//;b join}' "$file" | grep -E '^[^#]*set_max_transition' | sed "s|^|$file: |" || true
done)
if [ -n "$sdc_limits" ]; then
    echo "check_clock_slew: slew limits in the SDC:"
    echo "$sdc_limits"
fi
if ! grep -q -- '-clock_path' <<< "$sdc_limits"; then
    echo "PASS clock_slew: does not apply, because no mode SDC sets set_max_transition -clock_path (${#files[@]} files read, $(grep -c . <<< "$sdc_limits" || true) data or design slew limits)"
    echo "check_clock_slew: the clock pins are then held to the Liberty slew limits and to signoff's clock-pin slew bar"
    exit 0
fi

# Extract once, then check every mode at every corner
parasitics=${SLEW_PARASITICS:-extract}
if [ "$parasitics" = extract ]; then
    echo "check_clock_slew: extracting $database"
    FINAL_DB=$database SLEW_STEP=extract SLEW_SPEF=$out/final.spef openroad -no_init -exit scripts/clock_slew.tcl \
        > "$out/extract.log" 2>&1 || { grep -E '^(FAIL|ERROR|Error)' "$out/extract.log" | head -5; fail "extraction of $database, log in $out/extract.log"; }
fi
# Gather the limits of every mode, the tightest of each clock
clock_limits=""
for mode in "${modes[@]}"; do
    log=$out/${mode}_limits.log
    FINAL_DB=$database SLEW_STEP=limits SLEW_SPEF=$out/final.spef SDC_FILE=$constraints/$mode.sdc SLEW_LIMITS= \
        openroad -no_init -exit scripts/clock_slew.tcl > "$log" 2>&1 || { tail -5 "$log"; fail "cannot read the limits of $mode, log in $log"; }
    clock_limits+=$(awk '/^LIMIT / { printf " %s %s", $2, $3 }' "$log")
done
clock_limits=$(awk '{ for (i = 1; i < NF; i += 2) if (!($i in tight) || $(i + 1) < tight[$i]) tight[$i] = $(i + 1) }
    END { for (clock in tight) printf "%s %s ", clock, tight[clock] }' <<< "$clock_limits")
[ -n "$clock_limits" ] || fail "the SDC sets -clock_path limits, yet none reaches a clock"
echo "check_clock_slew: clock-path limits in ps, tightest over the modes: $clock_limits"

failed=0
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        log=$out/${mode}_$corner.log
        echo "check_clock_slew: $mode at $corner"
        status=0
        FINAL_DB=$database SLEW_STEP=check SLEW_SPEF=$out/final.spef SLEW_CORNER=$corner SLEW_MODE=$mode \
            SDC_FILE=$constraints/$mode.sdc SLEW_PARASITICS=$parasitics SLEW_LIMITS="$clock_limits" \
            openroad -no_init -exit scripts/clock_slew.tcl > "$log" 2>&1 || status=$?
        grep -E '^(PASS|FAIL)' "$log" || echo "FAIL clock_slew $mode $corner: no result, log in $log"
        if [ $status -ne 0 ] || ! grep -q '^PASS' "$log"; then failed=$((failed + 1)); fi
    done
done
if [ $failed -gt 0 ]; then
    echo "check_clock_slew: $failed of $(( ${#modes[@]} * ${#corners[@]} )) mode and corner runs FAILED"
    exit 1
fi
echo "check_clock_slew: all $(( ${#modes[@]} * ${#corners[@]} )) mode and corner runs passed"
