#!/usr/bin/env python3
import collections
import json
import pathlib
import re
import sys
import xml.etree.ElementTree

# summaries of one level's whole sign-off run for the hand-off reports
level, signoff, reports = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
report = json.loads((signoff / "report.json").read_text())
checks = report["checks"]
figures = report["figures"]


def check_lines(name):
    check = checks.get(name)
    if check is None:
        sys.exit(f"Error: {signoff}/report.json has no {name} check")
    lines = [f"{level} {name}: {check['status']}"]
    for item in check.get("items", []):
        lines.append(f"    {item['status']:<5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"    note: {note}")
    return lines


# setup and hold slack by mode and corner
rows = []
for name, value in figures.items():
    match = re.fullmatch(r"setup_slack_(\w+?)_(\w+_\w+_\w+)_ns", name)
    if match:
        mode, corner = match.groups()
        hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        if hold is None:
            sys.exit(f"Error: {signoff}/report.json has setup but no hold slack for {mode} at {corner}")
        rows.append(f"{level}\t{mode}\t{corner}\t{value:.3f}\t{hold:.3f}")
if not rows:
    sys.exit(f"Error: {signoff}/report.json has no slack figures")
(reports / "timing" / f"summary_{level}.tsv").write_text("\n".join(rows) + "\n")

# drc, with the markers that each deck wrote
lines = check_lines("drc")
lines.append(f"    figure drc_violations: {figures.get('drc_violations')}")
lines.append("")
lines.append(f"{'deck':<16} {'markers':>8}  rules with markers")
decks = sorted((signoff / "drc").glob("*.lyrdb"))
if not decks:
    sys.exit(f"Error: no DRC deck output in {signoff}/drc")
for deck in decks:
    rules = collections.Counter(item.findtext("category", "").strip("'")
                                for item in xml.etree.ElementTree.parse(deck).getroot().iter("item"))
    listed = ", ".join(f"{rule} {count}" for rule, count in rules.most_common())
    lines.append(f"{deck.stem:<16} {sum(rules.values()):>8}  {listed}")
lines.append("")
lines.append("The markers are listed as each deck wrote them. The sign-off check counts only those outside")
lines.append("the black boxes that its notes name, and its count is the figure drc_violations.")
(reports / "drc" / f"{level}.txt").write_text("\n".join(lines) + "\n")

# lvs, with the extractor's warning count
lines = check_lines("lvs")
extract = (signoff / "lvs" / "extract.log").read_text().splitlines()
lines.extend(f"    extraction: {line.strip()}" for line in extract if line.startswith("Total of"))
(reports / "lvs" / f"{level}.txt").write_text("\n".join(lines) + "\n")

# static ir drop
lines = check_lines("ir")
for log in sorted((signoff / "ir").glob("*.log")):
    lines.append("")
    lines.append(f"{log.name}:")
    lines.extend(f"    {line}" for line in log.read_text().splitlines() if ":" in line and not line.startswith("#"))
(reports / "ir" / f"summary_{level}.txt").write_text("\n".join(lines) + "\n")

# power of the workload
power = checks["power"]
rows = [f"{level}\tsignoff\t{name}\t{entry['value']:.4g}" for name, entry in power["figures"].items()]
rows.extend(f"{level}\tsignoff\t{item['name']}\t{item['text']}" for item in power.get("items", []))
rows.extend(f"{level}\tsignoff\tnote\t{note}" for note in power.get("notes", []))
(reports / "power" / f"summary_{level}.tsv").write_text("\n".join(rows) + "\n")

print(f"{level}: sign-off {report['verdict']}, drc {checks['drc']['status']}, lvs {checks['lvs']['status']}, "
      f"ir {checks['ir']['status']}, power {power['figures']['power_mw']['value']:.2f} mW")
