#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$TIMING_OUT
mkdir -p "$out"
rm -f "$out"/*.result

run() {
    local mode=$1 corner=$2
    local liberty_name=TIMING_LIBERTY_$corner
    TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_LIBERTY="${!liberty_name}" \
        TIMING_REPORT="$out/$mode.$corner.paths.rpt" \
        $FLAT_TIMER "$here/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1
    grep '^RESULT ' "$out/$mode.$corner.log" > "$out/$mode.$corner.result"
}

# one session for each mode and corner
for mode in $TIMING_MODES; do
    for corner in $TIMING_CORNERS; do
        while [ "$(jobs -rp | wc -l)" -ge "${THREADS:-4}" ]; do
            wait -n
        done
        run "$mode" "$corner" &
    done
done
wait

if [ -z "$TIMING_PARASITICS" ]; then
    echo "note: no parasitics were read, so clocks are ideal and wire delay is not counted"
fi
printf '%-6s %-6s %12s %12s %12s %12s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"

status=0
worst_setup=""
worst_hold=""
for mode in $TIMING_MODES; do
    for corner in $TIMING_CORNERS; do
        result=$(cat "$out/$mode.$corner.result" 2>/dev/null)
        if [ -z "$result" ]; then
            printf '%-6s %-6s %s\n' "$mode" "$corner" "no result, see $out/$mode.$corner.log"
            grep -m 3 -E 'ERROR|Error' "$out/$mode.$corner.log"
            status=1
            continue
        fi
        read -r _ _ _ setup_wns setup_tns hold_wns hold_tns _ <<< "$result"
        printf '%-6s %-6s %12s %12s %12s %12s\n' "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"
        if [ -z "$worst_setup" ] || awk -v a="$setup_wns" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; then
            worst_setup="$setup_wns ps ($mode $corner)"
        fi
        if [ -z "$worst_hold" ] || awk -v a="$hold_wns" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; then
            worst_hold="$hold_wns ps ($mode $corner)"
        fi
    done
done

figure="worst setup slack $worst_setup, worst hold slack $worst_hold, paths in $out"
if [ $status -ne 0 ]; then
    echo "FAIL flat_timing: a session gave no result"
    exit 1
fi
if awk -v s="${worst_setup%% *}" -v h="${worst_hold%% *}" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    echo "FAIL flat_timing: $figure"
    exit 1
fi
echo "PASS flat_timing: $figure"
