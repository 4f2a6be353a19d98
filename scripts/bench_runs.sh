#!/bin/sh
# one line of plusargs for each run of the testbench, as the design file lists them
python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' designs/l1_cache.json
