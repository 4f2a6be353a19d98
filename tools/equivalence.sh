#!/bin/bash
# Proves NETLIST (scan outputs taken off) equal to the RTL of LEVEL, in EQUIV_DIR,
# with the stages of its synthesis in STAGES_DIR as hints and the modules in
# BLACKBOXES as black boxes.
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so every input is copied into EQUIV_DIR/in and the run starts in EQUIV_DIR.
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
work=$EQUIV_DIR
rm -rf "$work"
mkdir -p "$work/in"

cp "$NETLIST" "$work/in/netlist.v"
cp -r "$STAGES_DIR" "$work/in/stages"

liberty=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) zcat "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/$name" ;;
    esac
    liberty+=("'in/$name'")
done

lib_args=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    lib_args+=(--lib "$lib")
done
rtl=()
for file in $RTL_FILES; do
    rtl+=("$(realpath "$file")")
done
# hardened partitions stay black boxes on both sides, compared at their pins
box_args=()
for module in ${BLACKBOXES:-}; do
    box_args+=(--blackbox "$module")
done
gatesyn ref --top "$LEVEL" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl[@]}"

clocks="'clk'"
if [ "$LEVEL" = l1_cache ]; then
    clocks="'clk', 'apb_clk'"
fi
sed -e "s|@TOP@|$LEVEL|" \
    -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-1200}|" \
    -e "s|@THREADS@|$THREADS|" \
    "$tools/eqcheck.yaml.in" > "$work/job.yaml"
if [ "$LEVEL" = l1_cache ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
