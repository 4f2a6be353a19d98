#!/bin/bash
set -euo pipefail

kit=$1
out=$2
mkdir -p "$out"
: > "$out/models.f.new"

# the kit models only the R flavour, so the L and SL cells get renamed copies
# whose primitives the kit's own ifdefs keep from being defined twice
for flavour in R L SL; do
    for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
        name=$(basename "$model" .v)_$flavour.v
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/$name"
        echo "$out/$name" >> "$out/models.f.new"
    done
done

if [ "$(wc -l < "$out/models.f.new")" -lt 18 ]; then
    echo "cell_models: models missing in $kit" >&2
    exit 1
fi
mv "$out/models.f.new" "$out/models.f"
