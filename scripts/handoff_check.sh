#!/bin/bash
# usage: handoff_check.sh FOLDER LEVEL...
folder=$1
shift
corners="slow typical fast"
modes="func shift"
problems=0

fail() {
    echo "FAIL handoff: $*"
    problems=$((problems + 1))
}

for level in "$@"; do
    dir=$folder/$level
    files="$level.gds $level.v $level.lef"
    for corner in $corners; do
        files="$files ${level}_$corner.lib ${level}_$corner.spef"
    done
    for mode in $modes; do
        files="$files ${level}_$mode.sdc"
    done
    missing=0
    for file in $files; do
        if [ ! -s "$dir/$file" ]; then
            fail "$level/$file is missing or empty"
            missing=1
        fi
    done
    [ $missing -eq 0 ] || continue

    # a GDS stream starts with its HEADER record
    [ "$(od -An -tx1 -N4 "$dir/$level.gds" | tr -d ' \n')" = 00060002 ] || fail "$level/$level.gds is no GDS stream"
    grep -q "^module $level\b" "$dir/$level.v" || fail "$level/$level.v has no module $level"
    grep -q "^MACRO $level\$" "$dir/$level.lef" && grep -q "^END $level\$" "$dir/$level.lef" \
        || fail "$level/$level.lef has no macro $level"
    for corner in $corners; do
        lib=$dir/${level}_$corner.lib
        grep -q "^library (${level}_$corner)" "$lib" || fail "$level/${level}_$corner.lib is not library ${level}_$corner"
        grep -Eq "cell \(\"?$level\"?\)" "$lib" || fail "$level/${level}_$corner.lib has no cell $level"
        grep -q "^\*DESIGN \"$level\"" "$dir/${level}_$corner.spef" || fail "$level/${level}_$corner.spef is not of $level"
    done

    # one set of extraction rules, so the corner files must be the same
    for corner in typical fast; do
        cmp -s "$dir/${level}_slow.spef" "$dir/${level}_$corner.spef" \
            || fail "$level/${level}_$corner.spef differs from ${level}_slow.spef"
    done

    # the constraints stand alone: no file is sourced and no helper is called
    for mode in $modes; do
        sdc=$dir/${level}_$mode.sdc
        grep -q "^current_design $level\$" "$sdc" || fail "$level/${level}_$mode.sdc is not for $level"
        grep -q "^create_clock .*get_ports {\?clk}\?" "$sdc" || fail "$level/${level}_$mode.sdc creates no clock on clk"
        if grep -Eq '(^|[;[])[[:space:]]*source[[:space:]]|at_mean_arrival|::env' "$sdc"; then
            fail "$level/${level}_$mode.sdc reads outside files or the environment"
        fi
    done
    cmp -s "$dir/${level}_func.sdc" "$dir/${level}_shift.sdc" && fail "$level: the func and shift constraints are the same file"
done

if [ $problems -gt 0 ]; then
    echo "FAIL handoff: $problems problems in $folder"
    exit 1
fi
echo "PASS handoff: $folder holds every view of $*"
