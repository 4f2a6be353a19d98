#!/bin/bash
name=$1
log=$2
status=$3
detail=${4:-}

if [ ! -s "$log" ]; then
    echo "FAIL $name: no log at $log"
    exit 1
fi
if [ -n "$detail" ]; then
    grep -E -- "$detail" "$log"
fi

verdict=$(grep -E "^(PASS|FAIL) $name:" "$log")
if grep -q "^FAIL" <<< "$verdict"; then
    grep "^FAIL" <<< "$verdict"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL $name: the run ended with status $status, see $log"
    exit 1
fi
if [ -z "$verdict" ]; then
    echo "FAIL $name: no verdict in $log"
    exit 1
fi
echo "$verdict"
