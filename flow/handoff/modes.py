#!/usr/bin/env python3
import sys
import tomllib

# one line for each mode of a sign-off configuration: its name and its constraint files in order
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
modes = config.get("mode", [])
if not modes:
    sys.exit(f"Error: {sys.argv[1]} lists no mode")
for mode in modes:
    if not mode.get("sdc"):
        sys.exit(f"Error: mode {mode.get('name')} of {sys.argv[1]} lists no constraints")
    print(mode["name"], *mode["sdc"])
