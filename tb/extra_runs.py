#!/usr/bin/env python3
# ============================================================================
# extra_runs.py : further testbench runs listed in the sign-off configuration
# ============================================================================

import sys
import tomllib

with open("signoff/rcb.toml", "rb") as handle:
    config = tomllib.load(handle)

for bench in config.get("extra_bench", []):
    for args in bench["plusargs"]:
        name = args.split("+test=")[1].split()[0]
        if len(sys.argv) < 2 or name == sys.argv[1]:
            print(name, args)
