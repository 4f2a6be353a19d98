#!/bin/sh
# usage: run_model.sh SOURCE BUILD_DIR NAME DEADLOCK_MODE EXPECT [SWITCH ...]
# EXPECT is "pass" or a pattern (grep -E) for the failure that the run must
# end with; each SWITCH named is turned from true to false in a copy of the
# source

set -u

source=$1
build=$2
name=$3
deadlock=$4
expect=$5
shift 5

threads=${MODEL_THREADS:-2}
seconds=${MODEL_SECONDS:-300}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found; install the Debian package rumur" >&2
    exit 1
fi

mkdir -p "$build"
cp "$source" "$build/$name.m"
for switch in "$@"; do
    sed -i "s/^  $switch: true;/  $switch: false;/" "$build/$name.m"
    if ! grep -q "^  $switch: false;" "$build/$name.m"; then
        echo "model: $source has no switch $switch" >&2
        exit 1
    fi
done

rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$build/$name.m" || exit 1
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$seconds" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^Rule .* fired|Assertion failed|invariant .* failed|^[[:space:]]*deadlock' \
    "$build/$name.log" > "$build/$name.trace"
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1)
failure=$(grep -Eo 'Assertion failed: .*|invariant ".*" failed|^[[:space:]]*deadlock' \
    "$build/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, still running after $seconds s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "$name: PASS, $explored in $elapsed s"
        exit 0
    fi
    echo "$name: FAIL, ${failure:-exit status $status}, trace in $build/$name.trace"
    exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$failure" | grep -qE "$expect"; then
    echo "$name: fails as expected ($expect), $explored in $elapsed s, trace in $build/$name.trace"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\" but got ${failure:-exit status $status}"
exit 1
