#!/usr/bin/env python3
"""Setup and hold limits of the SRAM macros from an SDF, for tb/psi_sram_checks.sv.

usage: sram_limits.py SDF OUT

For each macro type and input group (the pin name without A_ and bit index) the largest setup and the
largest hold over the group's bits, both edges and every instance of the type. Fails when the SDF has
no macro, or a macro without the twelve groups.
"""
import re
import sys

GROUPS = ["MEN", "WEN", "REN", "ADDR", "BM", "DIN",
          "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_BM", "BIST_DIN"]
CHECK = re.compile(r"^\s*\((SETUP|HOLD) (?:\(COND \w+ )?\((?:posedge|negedge) A_(\w+?)(?:\[\d+\])?\)\)?"
                   r" .*\((-?[0-9.]+):(-?[0-9.]*):(-?[0-9.]+)\)\)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sdf, out = sys.argv[1:]
    limits = {}
    instances = {}
    cell_type = None
    with open(sdf) as channel:
        for line in channel:
            found = re.match(r'^\s*\(CELLTYPE "([^"]+)"\)', line)
            if found:
                cell_type = found.group(1) if found.group(1).startswith("RM_IHPSG13_") else None
                if cell_type:
                    instances[cell_type] = instances.get(cell_type, 0) + 1
                continue
            if cell_type is None or "SETUP" not in line and "HOLD" not in line:
                continue
            found = CHECK.match(line)
            if not found:
                sys.exit(f"sram_limits: unparsed check of {cell_type}: {line.strip()}")
            kind, group, low, _, high = found.groups()
            value = max(float(low), float(high))
            key = (cell_type, group)
            setup, hold = limits.get(key, (None, None))
            if kind == "SETUP":
                setup = value if setup is None else max(setup, value)
            else:
                hold = value if hold is None else max(hold, value)
            limits[key] = (setup, hold)
    if not instances:
        sys.exit(f"sram_limits: {sdf} has no SRAM macro")
    with open(out, "w") as channel:
        for cell_type in sorted(instances):
            for group in GROUPS:
                setup, hold = limits.get((cell_type, group), (None, None))
                if setup is None or hold is None:
                    sys.exit(f"sram_limits: {sdf} gives {cell_type} no setup and hold for {group}")
                channel.write(f"{cell_type} {group} {setup:.4f} {hold:.4f}\n")
                print(f"sram limits: {cell_type} {group} setup {setup:.4f} hold {hold:.4f} ns")
    print(f"sram limits: {sum(instances.values())} macros of {len(instances)} types")


if __name__ == "__main__":
    main()
