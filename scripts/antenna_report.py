#!/usr/bin/env python3
"""Judge the report of check_antenna.sh's antenna deck.

usage: antenna_report.py LYRDB TOPCELL [--def DEF --lef LEF...]

Every marker of an antenna rule fails. A gate over the limit is marked again at each metal above the
first one that takes it over, so markers are grouped by gate: each gate is printed once, with the
first rule that it breaks, its ratio there and its largest ratio. With the level's DEF and LEFs, each
gate is named by the instance that holds it. A report that cannot be read, or that lacks one of the
deck's rules, fails as well.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# the deck's cumulative ratio at each metal
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
# the rules that the deck writes whether or not they have markers
REQUIRED = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def read_components(def_file, sizes):
    """(x0, y0, x1, y1, instance, master) of each placed component, in um"""
    boxes = []
    units = None
    text = open(def_file).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"{def_file} has no UNITS line")
    units = float(found.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{def_file} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            dx, dy = width, height
        else:
            dx, dy = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + dx, y0 + dy, name.replace("\\", ""), master))
    if not boxes:
        fail(f"{def_file}: no placed component of a known size")
    return boxes


def holder(boxes, x, y):
    """the smallest component that holds the point"""
    best = None
    for box in boxes:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            if best is None or (box[2] - box[0]) * (box[3] - box[1]) < (best[2] - best[0]) * (best[3] - best[1]):
                best = box
    return f"{best[4]} ({best[5]})" if best else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("top")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.lyrdb}: {error}")
    top = root.findtext("top-cell")
    if top != args.top:
        fail(f"report of top cell {top!r}, expected {args.top!r}")
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in REQUIRED if rule not in categories]
    if missing:
        fail(f"report lacks the rules {', '.join(missing)}: the deck did not run to its end")

    gates = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
        if polygon is None:
            fail(f"marker of {rule} without a polygon")
        metal = rule.split("_", 1)[1] if "_" in rule else None
        key = METAL_RATIO.get(metal) if metal else None
        ratio = values.get(key) if key else None
        gates.setdefault(polygon, []).append((rule, ratio))

    boxes = None
    if args.def_file:
        boxes = read_components(args.def_file, read_sizes(args.lef))
    for polygon, marks in sorted(gates.items()):
        points = [tuple(map(float, point.split(","))) for point in polygon.strip("()").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        first_rule, first_ratio = marks[0]
        ratios = [ratio for _, ratio in marks if ratio is not None]
        where = f" in {holder(boxes, x, y)}" if boxes else ""
        first = f" at {first_ratio:.1f}" if first_ratio is not None else ""
        worst = f", at most {max(ratios):.1f}" if ratios else ""
        print(f"gate at {x:.2f} {y:.2f}{where}: {first_rule}{first}{worst}, {len(marks)} markers")
    markers = sum(len(marks) for marks in gates.values())
    print(f"FIGURE antenna_gates {len(gates)}")
    print(f"FIGURE antenna_markers {markers}")
    if gates:
        fail(f"{len(gates)} gates of {args.top} over an antenna limit")
    print(f"antenna: pass, {args.top} has no antenna marker")


if __name__ == "__main__":
    main()
