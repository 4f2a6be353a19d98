#!/bin/sh
# the design's sources, package first, then the testbench's file list
python3 - <<'END'
import json
design = json.load(open("designs/l1_cache.json"))
for name in design["files"]:
    print(name)
print("-f tb/l1_cache_tb.f")
END
