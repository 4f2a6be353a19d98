#!/bin/bash
# The project's M2 and M3 gap deck (signoff/metal_gaps.drc) on one GDS, over
# the whole die, outside sign-off: for the selftest and for a layout that no
# sign-off run reads. Sign-off runs the same deck through decks.own.
# usage: metal_gaps.sh GDS TOP_CELL OUT_DIR
# Prints one PASS or FAIL line, with each rule's marker count, and fails on
# any marker, and when the deck does not run or leaves no report.
set -uo pipefail
gds=$1 top=$2 out=$3
deck=$(dirname "$0")/../signoff/metal_gaps.drc
mkdir -p "$out"
report=$out/$top.lyrdb
rm -f "$report"
if [ ! -s "$gds" ]; then echo "FAIL metal_gaps: $top: missing input $gds"; exit 1; fi
if ! klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd report="$(realpath "$out")/$top.lyrdb" \
    -rd top_cell="$top" > "$out/$top.log" 2>&1; then
    echo "FAIL metal_gaps: $top: the deck stopped, see $out/$top.log"; exit 1
fi
# the rules are the report's top-level categories
rules=$(sed -n '/^ <categories>/,/^ <\/categories>/ s:^   <name>\([^<]*\)</name>$:\1:p' "$report" 2>/dev/null)
if [ -z "$rules" ]; then echo "FAIL metal_gaps: $top: no rule in $report"; exit 1; fi
counts=() total=0
for rule in $rules; do
    # a category that holds a dot is written in quotes
    count=$(grep -cxF -e "   <category>$rule</category>" -e "   <category>'$rule'</category>" "$report")
    total=$((total + count))
    counts+=("$rule $count")
done
summary=$(IFS=,; echo "${counts[*]}" | sed 's/,/, /g')
if [ $total -gt 0 ]; then
    echo "FAIL metal_gaps: $top: $summary ($total markers, in $report)"; exit 1
fi
echo "PASS metal_gaps: $top: $summary"
