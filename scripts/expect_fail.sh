#!/bin/bash
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
grep -E '^(PASS|FAIL) ' <<< "$output" | sed 's/^/    /'

if [ $status -eq 0 ]; then
    echo "FAIL selftest $name: the check passed on its bad input"
    exit 1
fi
# a check that fails for another reason has not caught the planted fault
if ! grep -qE -- "$pattern" <<< "$output"; then
    echo "FAIL selftest $name: the check failed, but without \"$pattern\""
    exit 1
fi
echo "PASS selftest $name: the check fails on its bad input"
