#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$CLOCK_OUT
mkdir -p "$out"
rm -f "$out"/*.log

run() {
    local mode=$1 corner=$2
    local liberty_name=CLOCK_LIBERTY_$corner
    CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_LIBERTY="${!liberty_name}" \
        $CLOCK_TIMER "$here/clock_tree.tcl" > "$out/$mode.$corner.log" 2>&1
}

# one session for each mode and corner
for mode in $CLOCK_MODES; do
    for corner in $CLOCK_CORNERS; do
        while [ "$(jobs -rp | wc -l)" -ge "${THREADS:-4}" ]; do
            wait -n
        done
        run "$mode" "$corner" &
    done
done
wait

if [ -z "$CLOCK_PARASITICS" ]; then
    echo "note: no parasitics were read, so wire delay is not counted"
fi
printf '%-6s %-6s %-8s %-9s %6s %6s %5s %8s %8s %8s %7s\n' mode corner clock level sinks bufs gates "min ps" "mean ps" "max ps" "skew"
cat "$out"/*.log | grep -h '^TABLE ' | cut -c7-
printf '%-6s %-6s %-8s %8s %8s\n' mode corner clock "skew ps" "limit"
cat "$out"/*.log | grep -h '^SKEW ' | cut -c6-
printf '%-6s %-6s %-8s %8s %8s %6s %s\n' mode corner clock "slew ps" "limit" pins "worst pin"
cat "$out"/*.log | grep -h '^SLEW ' | cut -c6-
cat "$out"/*.log | grep -h '^NOTE ' | sed 's/^NOTE /note: /'
limited=$(grep -l -- '-clock_path' $CLOCK_SDC_FILES $CLOCK_SDC 2>/dev/null | sort -u)
judged=$(cat "$out"/*.log | grep -h '^SLEW ' | awk '$6 != "none"')
if [ -z "$limited" ]; then
    echo "note: no constraints set set_max_transition -clock_path, so clock-tree slew is shown and not judged"
fi

sessions=0
missing=0
for mode in $CLOCK_MODES; do
    for corner in $CLOCK_CORNERS; do
        sessions=$((sessions + 1))
        if ! grep -q '^RESULT ' "$out/$mode.$corner.log" 2>/dev/null; then
            echo "$mode $corner: no result, see $out/$mode.$corner.log"
            grep -m 3 -E 'ERROR|Error' "$out/$mode.$corner.log"
            missing=$((missing + 1))
        fi
    done
done
problems=$(cat "$out"/*.log | grep -h '^PROBLEM ' | cut -c9-)
if [ -n "$limited" ] && [ -z "$judged" ]; then
    problems="${problems:+$problems$'\n'}$(echo $limited) limit clock-path slew, but $CLOCK_SDC sets no such limit on the flat design"
fi
if [ -n "$problems" ]; then
    echo "$problems"
fi

count=$(grep -c . <<< "$problems")
if [ $missing -ne 0 ]; then
    echo "FAIL clock_tree: $missing of $sessions sessions gave no result"
    exit 1
fi
if [ "$count" -ne 0 ]; then
    echo "FAIL clock_tree: $count problems in $sessions sessions, first: $(head -1 <<< "$problems")"
    exit 1
fi
echo "PASS clock_tree: a tree at every level, skew and slew within their limits in $sessions sessions"
