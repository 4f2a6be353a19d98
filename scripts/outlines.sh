#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$OUTLINE_OUT
mkdir -p "$out"
rm -f "$out"/*.log

# The floorplan script judges pins, keep-outs and chains as well, which CI
# checks on the placed bank. Only its utilization and channel results are
# read here, so its exit status alone says nothing and its summary is checked.
problems=()
items_read=0
for entry in $OUTLINE_INPUTS; do
    level=${entry%%=*}
    def=${entry#*=}
    log=$out/$level.log
    if [ "$level" = "$OUTLINE_TOP" ]; then
        items="channels"
        blocks=$OUTLINE_BLOCK_LEFS
    else
        items="utilization/flow utilization/outline utilization/placed"
        blocks=""
    fi

    LEVEL=$level DEF=$def BLOCK_LEFS="$blocks" \
        $OUTLINE_READER "$here/check_floorplan.tcl" > "$log" 2>&1
    status=$?

    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
    if [ "$(grep -c . <<< "$summary")" -ne 1 ]; then
        grep -m 3 -E 'ERROR|Error' "$log"
        problems+=("$level: the floorplan script stopped with status $status and no summary, see $log")
        echo "${problems[-1]}"
        continue
    fi
    read -r _ _ failed _ <<< "$summary"
    if { [ "$failed" -eq 0 ] && [ $status -ne 0 ]; } || { [ "$failed" -ne 0 ] && [ $status -ne 1 ]; }; then
        problems+=("$level: the floorplan script ended with status $status after \"$summary\", see $log")
        echo "${problems[-1]}"
        continue
    fi

    for item in $items; do
        result=$(grep -E "^(PASS|FAIL) $item: " "$log")
        if [ "$(grep -c . <<< "$result")" -ne 1 ]; then
            problems+=("$level $item: no single result in $log")
            echo "${problems[-1]}"
            continue
        fi
        items_read=$((items_read + 1))
        echo "$level $result"
        if [[ $result == FAIL* ]]; then
            problems+=("$level ${result#FAIL }")
        fi
    done
done

if [ ${#problems[@]} -gt 1 ]; then
    echo "FAIL outlines: ${problems[0]}, and $((${#problems[@]} - 1)) more"
    exit 1
fi
if [ ${#problems[@]} -eq 1 ]; then
    echo "FAIL outlines: ${problems[0]}"
    exit 1
fi
if [ $items_read -eq 0 ]; then
    echo "FAIL outlines: no level was read"
    exit 1
fi
echo "PASS outlines: $items_read results, utilization of every partition and channels of the top within their limits"
