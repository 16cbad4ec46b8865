#!/usr/bin/env python3
import pathlib
import re
import sys

MESSAGE = re.compile(r"^\s*\[?(warning|error)\b", re.IGNORECASE)
OUTPUT_GROUP = re.compile(r"(?:\[WARNING STA-1212\]|Warning 1212:) (\S+) line (\d+), timing group from output port\.")


def result_clock_group(line, text):
    # The result port's arcs are timed against the forwarded clock res_clk where it leaves the block
    # (Cobh-PSI integration notes, Views), and that pin is an output. OpenSTA reads such a timing group
    # and warns at each one, so the warning is taken only where the group's related pin is res_clk.
    match = OUTPUT_GROUP.search(line)
    if not match:
        return False
    lines = pathlib.Path(match.group(1)).read_text().splitlines()
    following = lines[int(match.group(2)):int(match.group(2)) + 3]
    return any(re.search(r'related_pin\s*:\s*"res_clk"', entry) for entry in following)


def bond_pad_view(line, text):
    # the kit's bond pad is a cover cell with one pin and no timing view
    return "[WARNING ORD-2011] LEF master bondpad_70x70 has no liberty cell." in line


def structural_link(line, text):
    # A netlist with supply pins is linked against the LEF views alone, because the kit's cell Liberty
    # declares no supply pins. Every master then lacks a Liberty cell, which is intended in that session.
    return ("[WARNING ORD-2011] LEF master" in line and "has no liberty cell" in line
            and any(re.match(r"views: \d+ LEF files, 0 Liberty files", entry) for entry in text))


ACCEPTED = [result_clock_group, bond_pad_view, structural_link]

faults = 0
for log in sys.argv[1:]:
    text = pathlib.Path(log).read_text(errors="replace").splitlines()
    accepted = 0
    refused = []
    for line in text:
        if not MESSAGE.match(line):
            continue
        if any(rule(line, text) for rule in ACCEPTED):
            accepted += 1
        else:
            refused.append(line)
    if not any(line.strip() == "handoff session done" for line in text):
        refused.append("the session ended before its last step")
    name = pathlib.Path(log).stem
    if refused:
        faults += 1
        print(f"read-back {name}: FAIL")
        for line in refused[:20]:
            print(f"    {line.strip()}")
        if len(refused) > 20:
            print(f"    and {len(refused) - 20} more lines, see {log}")
    else:
        print(f"read-back {name}: pass, {accepted} warnings accepted")
sys.exit(1 if faults else 0)
