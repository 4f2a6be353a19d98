#!/bin/sh
# STA-0363 to STA-0367: a pin, port, cell, net or clock that the constraints name does not exist
# STA-0473: an exception with an empty list
status=0
for log in "$@"; do
    if grep -E '\[WARNING STA-036[3-7]\]|\[WARNING STA-0473\]' "$log"; then
        echo "$log: the constraints name objects that do not exist" >&2
        status=1
    fi
done
exit $status
