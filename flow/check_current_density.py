#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import sys
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0


class CannotRun(Exception):
    pass


# DCCURRENTDENSITY AVERAGE is taken in mA per um of width for a wire and in mA
# per cut for a via. LEF would read a plain cut value in mA per square um, but
# the kit's 0.4 for Via1 would then allow 14 uA through a cut that feeds 0.4 mA
# of minimum Metal2. The LEF gives no temperature for these limits. The
# requirement's worst corner is slow_1p08V_125C, while the currents come from
# the signoff run's power corner, typical unless its [power] table names one.
class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.pitch = None
        self.limit = None
        self.table = []

    def limit_for(self, key):
        if self.limit is not None:
            return self.limit
        keys = [entry[0] for entry in self.table]
        if key <= keys[0]:
            return self.table[0][1]
        if key >= keys[-1]:
            return self.table[-1][1]
        # between two table widths the lower of their two limits holds
        for (low_key, low_value), (high_key, high_value) in zip(self.table, self.table[1:]):
            if low_key <= key <= high_key:
                return min(low_value, high_value)
        raise CannotRun(f"{self.name}: no limit for {key}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not finite")
    return value


def lef_tokens(path):
    text = []
    for line in pathlib.Path(path).read_text().splitlines():
        quoted = False
        for position, character in enumerate(line):
            if character == '"':
                quoted = not quoted
            elif character == "#" and not quoted:
                line = line[:position]
                break
        text.append(line)
    return " ".join(text).replace(";", " ; ").split()


def statements(path):
    statement = []
    for token in lef_tokens(path):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
            # block ends carry no semicolon
            if statement[0].upper() == "END" and len(statement) == 2:
                yield statement
                statement = []
    if statement:
        yield statement


def read_lef(path):
    layers = {}
    order = []
    vias = {}
    block = None
    current = None
    pending_table = None
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0].upper()
        # a block opens without a semicolon, so its first statement follows in the same list
        if block is None:
            if head == "LAYER" and len(statement) > 1:
                block = ("LAYER", statement[1])
                current = Layer(statement[1])
                layers[current.name] = current
                order.append(current)
            elif head == "VIA" and len(statement) > 1:
                block = ("VIA", statement[1])
                current = {"last": None, "rects": defaultdict(list)}
                vias[statement[1]] = current
            elif head in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(statement) > 1:
                block = (head, statement[1])
            elif head in ("UNITS", "PROPERTYDEFINITIONS"):
                block = (head, head)
                statement = [head] + statement
            else:
                continue
            statement = statement[2:]
            if statement and statement[0].upper() in ("DEFAULT", "GENERATE", "GENERATED"):
                statement = statement[1:]
            if not statement:
                continue
            head = statement[0].upper()
        if head == "END" and len(statement) == 2 and statement[1] == block[1]:
            block = None
            current = None
            continue
        if block[0] == "LAYER":
            where = f"{path}: layer {current.name}"
            if pending_table is not None:
                if head != "TABLEENTRIES":
                    raise CannotRun(f"{where}: DCCURRENTDENSITY table without TABLEENTRIES")
                values = [number(token, where) for token in statement[1:]]
                if len(values) != len(pending_table):
                    raise CannotRun(f"{where}: DCCURRENTDENSITY table sizes differ")
                current.table = sorted(zip(pending_table, values))
                pending_table = None
            elif head == "TYPE":
                current.kind = statement[1].upper()
            elif head == "WIDTH" and len(statement) == 2:
                current.width = number(statement[1], where)
            elif head == "PITCH" and len(statement) >= 2:
                current.pitch = number(statement[1], where)
            elif head == "DCCURRENTDENSITY":
                if len(statement) < 3 or statement[1].upper() != "AVERAGE":
                    raise CannotRun(f"{where}: cannot read '{' '.join(statement)}'")
                if statement[2].upper() in ("WIDTH", "CUTAREA"):
                    pending_table = [number(token, where) for token in statement[3:]]
                    if not pending_table:
                        raise CannotRun(f"{where}: empty DCCURRENTDENSITY table")
                else:
                    current.limit = number(statement[2], where)
        elif block[0] == "VIA":
            if head == "LAYER":
                layer = statement[1]
                current["last"] = layer
            elif head == "RECT" and len(statement) >= 5:
                values = [number(token, f"{path}: via {block[1]}") for token in statement[-4:]]
                current["rects"][current["last"]].append(values)
    if pending_table is not None:
        raise CannotRun(f"{path}: DCCURRENTDENSITY table without TABLEENTRIES")
    return layers, order, vias


def read_macros(paths):
    macros = {}
    for path in paths:
        tokens = lef_tokens(path)

        def after_semicolon(position):
            return tokens.index(";", position) + 1

        position = 0
        while position < len(tokens):
            if tokens[position].upper() == "PROPERTYDEFINITIONS":
                while not (tokens[position].upper() == "END" and tokens[position + 1].upper() == "PROPERTYDEFINITIONS"):
                    position += 1
                position += 2
                continue
            if tokens[position].upper() != "MACRO":
                position += 1
                continue
            name = tokens[position + 1]
            position += 2
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "signal_pins": {}}
            while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                word = tokens[position].upper()
                if word == "SIZE":
                    macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
                    position = after_semicolon(position)
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
                    position = after_semicolon(position)
                elif word == "OBS":
                    while tokens[position].upper() != "END":
                        position += 1
                    position += 1
                elif word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    use = None
                    shapes = []
                    polygon = False
                    while not (tokens[position].upper() == "END" and tokens[position + 1] == pin):
                        word = tokens[position].upper()
                        if word == "USE":
                            use = tokens[position + 1].upper()
                            position = after_semicolon(position)
                        elif word == "PORT":
                            position += 1
                            layer = None
                            while tokens[position].upper() != "END":
                                word = tokens[position].upper()
                                end = tokens.index(";", position)
                                if word == "LAYER":
                                    layer = tokens[position + 1]
                                elif word == "RECT":
                                    values = [float(token) for token in tokens[end - 4:end]]
                                    shapes.append((layer, values))
                                elif word == "POLYGON":
                                    if use in ("POWER", "GROUND"):
                                        raise CannotRun(f"{path}: {name} pin {pin} has a polygon, which is not read")
                                    polygon = True
                                position = end + 1
                            position += 1
                        else:
                            position = after_semicolon(position)
                    if use in ("POWER", "GROUND"):
                        macro["pins"][pin] = shapes
                    else:
                        macro["signal_pins"][pin] = None if polygon else shapes
                    position += 2
                else:
                    position = after_semicolon(position)
            if macro["size"] is None:
                raise CannotRun(f"{path}: {name} has no SIZE")
            macros[name] = macro
            position += 2
    return macros


class Grid:
    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(list)

    def add(self, rectangle, item):
        x0, y0, x1, y1 = rectangle
        for i in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for j in range(int(y0 // self.size), int(y1 // self.size) + 1):
                self.bins[(i, j)].append(item)

    def near(self, x, y):
        return self.bins.get((int(x // self.size), int(y // self.size)), ())


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def turn(rectangle, orient):
    if orient not in ORIENTATIONS:
        raise CannotRun(f"orientation {orient} unknown")
    x0, y0, x1, y1 = rectangle
    (a, b), (c, d) = ORIENTATIONS[orient](x0, y0), ORIENTATIONS[orient](x1, y1)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def place(rectangle, origin, orient, size=None):
    x0, y0, x1, y1 = turn(rectangle, orient)
    # a placed cell's origin is the lower left corner of its turned outline
    if size is not None:
        outline = turn((0, 0, size[0], size[1]), orient)
        x0, y0, x1, y1 = x0 - outline[0], y0 - outline[1], x1 - outline[0], y1 - outline[1]
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def def_sections(path):
    sections = {}
    name = None
    lines = []
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("VIAS", "PINS", "SPECIALNETS", "COMPONENTS"):
                    name = words[0]
                    lines = []
                elif words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = " ".join(lines).replace(";", " ; ").split()
                name = None
            else:
                lines.append(line)
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    return units, sections


def split_items(tokens):
    item = []
    for token in tokens:
        if token == ";":
            if item:
                yield item
            item = []
        else:
            item.append(token)
    if item:
        yield item


def read_def_vias(tokens, units, lef_vias, layers):
    vias = {}
    for item in split_items(tokens):
        if item[0] != "-":
            continue
        name = item[1]
        options = {}
        rects = defaultdict(list)
        position = 2
        while position < len(item):
            if item[position] != "+":
                position += 1
                continue
            key = item[position + 1]
            position += 2
            values = []
            while position < len(item) and item[position] != "+":
                values.append(item[position])
                position += 1
            if key == "RECT":
                points = [float(value) for value in values[1:] if value not in ("(", ")")]
                rects[values[0]].append(points[:4])
            elif key == "POLYGON":
                raise CannotRun(f"via {name} is a polygon")
            else:
                options[key] = values
        if "VIARULE" in options:
            cut_width, cut_height = (float(value) for value in options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            spacing_x, spacing_y = (float(value) for value in options["CUTSPACING"])
            enclosure = [float(value) for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
            offset = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            if "PATTERN" in options:
                raise CannotRun(f"via {name} has a cut pattern")
            array_width = columns * cut_width + (columns - 1) * spacing_x
            array_height = rows * cut_height + (rows - 1) * spacing_y
            half_x, half_y = array_width / 2, array_height / 2
            rects[bottom].append([origin_x + offset[0] - half_x - enclosure[0], origin_y + offset[1] - half_y - enclosure[1],
                                  origin_x + offset[0] + half_x + enclosure[0], origin_y + offset[1] + half_y + enclosure[1]])
            rects[top].append([origin_x + offset[2] - half_x - enclosure[2], origin_y + offset[3] - half_y - enclosure[3],
                               origin_x + offset[2] + half_x + enclosure[2], origin_y + offset[3] + half_y + enclosure[3]])
            centers = [(origin_x - half_x + (column + 0.5) * cut_width + column * spacing_x,
                        origin_y - half_y + (row + 0.5) * cut_height + row * spacing_y)
                       for row in range(rows) for column in range(columns)]
            vias[name] = {"name": name, "cut": cut, "cuts": rows * columns,
                          "cut_area": cut_width * cut_height / units ** 2,
                          "rects": rects, "center": (origin_x, origin_y), "cut_centers": centers}
        else:
            vias[name] = via_from_rects(name, rects, layers, 1.0 / units)
    for name, via in lef_vias.items():
        if name not in vias:
            scaled = {layer: [[value * units for value in rect] for rect in rects]
                      for layer, rects in via["rects"].items()}
            vias[name] = via_from_rects(name, scaled, layers, 1.0 / units)
    return vias


def via_from_rects(name, rects, layers, um_per_unit):
    cuts = [layer for layer in rects if layer in layers and layers[layer].kind == "CUT"]
    if len(cuts) != 1:
        return None
    boxes = rects[cuts[0]]
    areas = [(box[2] - box[0]) * (box[3] - box[1]) * um_per_unit ** 2 for box in boxes]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    centers = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
    return {"name": name, "cut": cuts[0], "cuts": len(boxes), "cut_area": min(areas), "rects": rects,
            "center": ((x0 + x1) / 2, (y0 + y1) / 2), "cut_centers": centers}


def read_points(tokens, position):
    points = []
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        points.append(tokens[position + 1:end])
        position = end + 1
    return points, position


class Layout:
    def __init__(self, units, layers):
        self.units = units
        self.layers = layers
        self.wires = defaultdict(lambda: Grid(BIN_UM * units))
        self.vias = defaultdict(lambda: Grid(BIN_UM * units))
        self.cuts = defaultdict(lambda: Grid(BIN_UM * units))
        self.via_count = defaultdict(int)

    def add_wire(self, net, layer, rectangle):
        self.wires[(net, layer)].add(rectangle, rectangle)

    def split(self, via):
        # the solver splits a via wider than the node pitch of either metal into one connection a cut,
        # then merges the ends of those into nearby nodes of each metal
        if "split" not in via:
            metals = [self.layers[layer] for layer in via["rects"]
                      if layer in self.layers and self.layers[layer].kind == "ROUTING"]
            if len(metals) != 2:
                raise CannotRun(f"via {via['name']} has {len(metals)} metal layers, expected 2")
            boxes = [rect for rects in via["rects"].values() for rect in rects]
            extent = max(max(box[2] for box in boxes) - min(box[0] for box in boxes),
                         max(box[3] for box in boxes) - min(box[1] for box in boxes))
            pitch = min(round(2 * node_radius(metal) * self.units) for metal in metals)
            via["split"] = extent >= pitch
        return via["split"]

    def add_via(self, net, via, x, y):
        center = (x + via["center"][0], y + via["center"][1])
        for layer, rects in via["rects"].items():
            for rect in rects:
                self.add_wire(net, layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
        if self.split(via):
            for cut_x, cut_y in via["cut_centers"]:
                point = (x + cut_x, y + cut_y)
                self.cuts[(net, via["cut"])].add((point[0], point[1], point[0], point[1]), (point, via))
        else:
            self.vias[(net, via["cut"])].add((center[0], center[1], center[0], center[1]), (center, via))
        self.via_count[net] += 1


def read_layout(path, lef_vias, layers, macros):
    units, sections = def_sections(path)
    vias = read_def_vias(sections.get("VIAS", []), units, lef_vias, layers)
    layout = Layout(units, layers)

    def via_named(name, where):
        via = vias.get(name)
        if via is None:
            raise CannotRun(f"{path}: {where}: via {name} has no definition with a single cut layer")
        return via

    # special wiring
    every_instance = {}
    one_instance = {}
    for item in split_items(sections.get("SPECIALNETS", [])):
        if item[0] != "-":
            continue
        net = item[1]
        position = 2
        while position < len(item) and item[position] == "(":
            instance, pin = item[position + 1], item[position + 2]
            if instance == "*":
                every_instance[pin] = net
            elif instance != "PIN":
                one_instance[(instance, pin)] = net
            position = item.index(")", position) + 1
        while position < len(item):
            if item[position] == "+" and item[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") \
                    or item[position] == "NEW":
                position += 1 if item[position] == "NEW" else 2
                if item[position - 1] == "SHIELD":
                    position += 1
                layer = item[position]
                width = float(item[position + 1])
                position += 2
                while position < len(item) and item[position] == "+" \
                        and item[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                previous = None
                while position < len(item) and item[position] not in ("+", "NEW"):
                    if item[position] == "(":
                        end = item.index(")", position)
                        values = item[position + 1:end]
                        x = previous[0] if values[0] == "*" else float(values[0])
                        y = previous[1] if values[1] == "*" else float(values[1])
                        extension = float(values[2]) if len(values) > 2 else 0.0
                        if previous is not None and width > 0:
                            half = width / 2
                            if previous[1] == y:
                                low, high = sorted((previous[0], x))
                                layout.add_wire(net, layer, (low - extension, y - half, high + extension, y + half))
                            elif previous[0] == x:
                                low, high = sorted((previous[1], y))
                                layout.add_wire(net, layer, (x - half, low - extension, x + half, high + extension))
                            else:
                                raise CannotRun(f"{path}: {net} has a diagonal wire on {layer}")
                        previous = (x, y)
                        position = end + 1
                    elif item[position] == "DO":
                        raise CannotRun(f"{path}: {net} has a via array (DO), which is not read")
                    elif item[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if item[position] != "N":
                            raise CannotRun(f"{path}: {net} has a turned via")
                        position += 1
                    else:
                        via = via_named(item[position], net)
                        layout.add_via(net, via, previous[0], previous[1])
                        position += 1
            elif item[position] == "+" and item[position + 1] == "RECT":
                layer = item[position + 2]
                points, position = read_points(item, position + 3)
                values = [float(value) for point in points for value in point]
                layout.add_wire(net, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3])))
            elif item[position] == "+" and item[position + 1] == "VIA":
                via = via_named(item[position + 2], net)
                position += 3
                if position < len(item) and item[position] != "(":
                    if item[position] != "N":
                        raise CannotRun(f"{path}: {net} has a turned via")
                    position += 1
                points, position = read_points(item, position)
                for point in points:
                    layout.add_via(net, via, float(point[0]), float(point[1]))
            elif item[position] == "+" and item[position + 1] == "POLYGON":
                raise CannotRun(f"{path}: {net} has a polygon on {item[position + 2]}, which is not read")
            else:
                position += 1

    # supply pins of cells and macros
    if macros:
        for item in split_items(sections.get("COMPONENTS", [])):
            if item[0] != "-" or item[2] not in macros:
                continue
            macro = macros[item[2]]
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in item:
                    position = item.index(keyword)
                    break
            else:
                continue
            origin = (float(item[position + 2]), float(item[position + 3]))
            orient = item[position + 5]
            size = (macro["size"][0] * units, macro["size"][1] * units)
            pins = list(macro["pins"].items())
            # a signal pin counts where the DEF ties it to a supply, as a bond pad's is
            for pin, shapes in macro["signal_pins"].items():
                if (item[1], pin) in one_instance:
                    if shapes is None:
                        raise CannotRun(f"{item[2]} pin {pin} of {item[1]} has a polygon, which is not read")
                    pins.append((pin, shapes))
            for pin, shapes in pins:
                net = one_instance.get((item[1], pin), every_instance.get(pin))
                if net is None:
                    continue
                for layer, values in shapes:
                    rectangle = [(values[0] - macro["origin"][0]) * units, (values[1] - macro["origin"][1]) * units,
                                 (values[2] - macro["origin"][0]) * units, (values[3] - macro["origin"][1]) * units]
                    layout.add_wire(net, layer, place(rectangle, origin, orient, size))

    # block pins, which the solver treats as wires
    for item in split_items(sections.get("PINS", [])):
        if item[0] != "-" or "NET" not in item:
            continue
        net = item[item.index("NET") + 1]
        shapes = []
        position = 2
        while position < len(item):
            if item[position] == "+" and item[position + 1] == "PORT":
                if shapes:
                    raise CannotRun(f"{path}: pin {item[1]} has an unplaced port")
                position += 2
            elif item[position] == "+" and item[position + 1] == "LAYER":
                layer = item[position + 2]
                position += 3
                while item[position] != "(":
                    position += 1
                points, position = read_points(item, position)
                values = [float(value) for point in points for value in point]
                shapes.append((layer, values))
            elif item[position] == "+" and item[position + 1] in ("PLACED", "FIXED", "COVER"):
                points, position = read_points(item, position + 2)
                origin = (float(points[0][0]), float(points[0][1]))
                orient = item[position]
                position += 1
                for layer, values in shapes:
                    layout.add_wire(net, layer, place(values, origin, orient))
                shapes = []
            elif item[position] == "+" and item[position + 1] in ("POLYGON", "VIA"):
                raise CannotRun(f"{path}: pin {item[1]} has a {item[position + 1]} port, which is not read")
            else:
                position += 1
    return layout


def cut_between(order, lower, upper):
    names = [layer.name for layer in order]
    low, high = sorted((names.index(lower), names.index(upper)))
    between = [layer for layer in order[low + 1:high] if layer.kind == "CUT"]
    routing = [layer for layer in order[low + 1:high] if layer.kind == "ROUTING"]
    if len(between) != 1 or routing:
        return None
    return between[0]


def node_radius(layer):
    # the solver merges nodes within half of the smaller of 10 um and ten track pitches
    pitch = layer.pitch if layer.pitch else layer.width
    return min(10.0, 10.0 * pitch) / 2


def judge(csv_path, net, layers, order, layout, tolerance):
    units = layout.units
    results = []
    counts = defaultdict(int)
    via_rows = []
    via_ends = defaultdict(set)
    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise CannotRun(f"{csv_path} is empty")
        if [field.strip() for field in header] != CSV_HEADER:
            raise CannotRun(f"{csv_path}:1: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            where = f"{csv_path}:{line}"
            if len(row) != 7:
                raise CannotRun(f"{where}: {len(row)} fields, expected 7")
            layer0, layer1 = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (number(row[i], where) for i in (1, 2, 4, 5))
            current_ma = abs(number(row[6], where)) * 1e3
            for name in (layer0, layer1):
                if name not in layers:
                    raise CannotRun(f"{where}: layer {name} is not in the technology LEF")
            point0 = (round(x0 * units), round(y0 * units))
            point1 = (round(x1 * units), round(y1 * units))
            if layer0 == layer1:
                layer = layers[layer0]
                if layer.limit is None and not layer.table:
                    raise CannotRun(f"{where}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
                width, source = wire_width(layout.wires[(net, layer0)], point0, point1, tolerance)
                if width is None:
                    # an end in no known shape of the net: the layer's minimum width bounds it
                    if layer.width is None:
                        raise CannotRun(f"{where}: {layer0} has no WIDTH in the technology LEF")
                    width = layer.width
                    source = "min"
                else:
                    width /= units
                counts[source] += 1
                limit = layer.limit_for(width)
                percent = 100 * current_ma / width / limit
                results.append((percent, net, layer0, source, current_ma, f"{width:g} um", limit, (x0, y0, x1, y1)))
            else:
                cut = cut_between(order, layer0, layer1)
                if cut is None:
                    raise CannotRun(f"{where}: no single cut layer between {layer0} and {layer1}")
                if cut.limit is None and not cut.table:
                    raise CannotRun(f"{where}: {cut.name} has no DCCURRENTDENSITY in the technology LEF")
                via_ends[(cut.name, layer0)].add(point0)
                via_ends[(cut.name, layer1)].add(point1)
                via_rows.append((where, cut, layer0, layer1, point0, point1, current_ma, (x0, y0, x1, y1)))

    # nodes that the solver kept at the ends of its via connections
    kept = defaultdict(lambda: Grid(BIN_UM * units))
    for key, points in via_ends.items():
        for point in points:
            kept[key].add((point[0], point[1], point[0], point[1]), point)

    for where, cut, layer0, layer1, point0, point1, current_ma, (x0, y0, x1, y1) in via_rows:
        radius0 = node_radius(layers[layer0]) * units + tolerance
        radius1 = node_radius(layers[layer1]) * units + tolerance
        candidates = around(layout.vias[(net, cut.name)], point0, point1, radius0, radius1)
        cuts = around(layout.cuts[(net, cut.name)], point0, point1, radius0, radius1)
        if not candidates and not cuts:
            raise CannotRun(f"{where}: no {cut.name} via of {net} near ({x0:g}, {y0:g})")
        # nearby vias may share a node, so the fewest cuts among them carry the current
        choices = [(via["cuts"], via["cut_area"], "via") for via in candidates.values()]
        if cuts:
            # a cut of a split via that another kept node could also have taken is left out,
            # so the count never exceeds the solver's
            own = [point for point in cuts
                   if not taken(kept[(cut.name, layer0)], point, point0, radius0)
                   and not taken(kept[(cut.name, layer1)], point, point1, radius1)]
            choices.append((max(1, len(own)), min(via["cut_area"] for via in cuts.values()), "split"))
        number_of_cuts, cut_area, source = min(choices, key=lambda choice: choice[0])
        limit = cut.limit_for(cut_area)
        percent = 100 * current_ma / number_of_cuts / limit
        counts["via"] += 1
        results.append((percent, net, cut.name, source, current_ma, f"{number_of_cuts} cuts", limit, (x0, y0, x1, y1)))
    if not results:
        raise CannotRun(f"{csv_path} holds no segment")
    return results, counts


def around(grid, point0, point1, radius0, radius1):
    reach = max(radius0, radius1)
    found = {}
    for dx in (-reach, 0, reach):
        for dy in (-reach, 0, reach):
            for center, via in grid.near(point0[0] + dx, point0[1] + dy):
                if abs(center[0] - point0[0]) <= radius0 and abs(center[1] - point0[1]) <= radius0 \
                        and abs(center[0] - point1[0]) <= radius1 and abs(center[1] - point1[1]) <= radius1:
                    found[center] = via
    return found


def taken(grid, point, own, radius):
    for dx in (-radius, 0, radius):
        for dy in (-radius, 0, radius):
            for other in grid.near(point[0] + dx, point[1] + dy):
                if other != own and abs(other[0] - point[0]) <= radius and abs(other[1] - point[1]) <= radius:
                    return True
    return False


def wire_width(grid, point0, point1, tolerance):
    def holds(rectangle, point):
        return rectangle[0] - tolerance <= point[0] <= rectangle[2] + tolerance \
            and rectangle[1] - tolerance <= point[1] <= rectangle[3] + tolerance

    # a shape counts with its narrow side whichever way the segment runs, which never overstates a rail or strap
    def span(rectangle):
        return min(rectangle[2] - rectangle[0], rectangle[3] - rectangle[1])

    at0 = [rectangle for rectangle in grid.near(*point0) if holds(rectangle, point0)]
    both = [span(rectangle) for rectangle in at0 if holds(rectangle, point1)]
    if both:
        return max(both), "shape"
    at1 = [rectangle for rectangle in grid.near(*point1) if holds(rectangle, point1)]
    if at0 and at1:
        # the segment leaves one shape for another, so the narrower of the two carries it
        return min(max(map(span, at0)), max(map(span, at1))), "joint"
    return None, None


def find_inputs(folder):
    folder = pathlib.Path(folder)
    ir = folder / "ir" if (folder / "ir").is_dir() else folder
    if not ir.is_dir():
        raise CannotRun(f"{folder} is not a folder")
    layout = ir.parent / "layout" / "final.def"
    currents = sorted(ir.glob("*.current.csv"))
    voltages = sorted(ir.glob("*.voltage.csv"))
    if not currents:
        raise CannotRun(f"{ir} holds no NET.current.csv")
    for voltage in voltages:
        partner = voltage.with_name(voltage.name.replace(".voltage.csv", ".current.csv"))
        if partner not in currents:
            raise CannotRun(f"{partner} is missing beside {voltage.name}")
    if not layout.is_file():
        raise CannotRun(f"{layout} is missing; the widths and cuts of the supply come from it")
    return ir, layout, currents


def main():
    parser = argparse.ArgumentParser(description="current density of every supply segment against the LEF limits")
    parser.add_argument("out", help="signoff --out folder of a run with the ir check, or its ir folder")
    parser.add_argument("lef", help="technology LEF")
    parser.add_argument("--cells", nargs="*", default=[], help="cell and macro LEFs, for the widths of their supply pins")
    parser.add_argument("--worst", type=int, default=10, help="segments to list")
    arguments = parser.parse_args()

    try:
        ir, layout_path, currents = find_inputs(arguments.out)
        layers, order, lef_vias = read_lef(arguments.lef)
        if not order:
            raise CannotRun(f"{arguments.lef} defines no layer")
        macros = read_macros(arguments.cells)
        layout = read_layout(layout_path, lef_vias, layers, macros)
        results = []
        nets = {}
        for path in currents:
            net = path.name[:-len(".current.csv")]
            if not any(key[0] == net for key in layout.wires):
                raise CannotRun(f"{layout_path} has no wiring of {net}")
            nets[net] = judge(path, net, layers, order, layout, tolerance=1)
            results.extend(nets[net][0])
    except (CannotRun, OSError) as error:
        print(f"ERROR {error}")
        return 2
    except (ValueError, IndexError) as error:
        print(f"ERROR cannot read the layout or a LEF: {error!r}")
        return 2

    # widths: one shape holds both ends, the ends lie in two shapes, or the layer minimum
    print(f"{layout_path}: {sum(layout.via_count.values())} supply vias, {len(macros)} cell and macro views")
    print(f"{'net':<8} {'segments':>9} {'vias':>7} {'one shape':>10} {'two shapes':>11} {'minimum':>8} {'worst %':>9}  layer")
    for net, (net_results, counts) in nets.items():
        worst = max(net_results)
        print(f"{net:<8} {len(net_results):>9} {counts['via']:>7} {counts['shape']:>10} {counts['joint']:>11} "
              f"{counts['min']:>8} {worst[0]:>9.2f}  {worst[2]}")

    layer_worst = {}
    for entry in results:
        if entry[2] not in layer_worst or entry[0] > layer_worst[entry[2]][0]:
            layer_worst[entry[2]] = entry
    print()
    print(f"{'layer':<10} {'worst %':>9} {'mA':>10} {'width/cuts':>12} {'limit':>7}")
    for layer in order:
        if layer.name in layer_worst:
            entry = layer_worst[layer.name]
            print(f"{layer.name:<10} {entry[0]:>9.2f} {entry[4]:>10.4g} {entry[5]:>12} {entry[6]:>7g}")

    print()
    print(f"{'%':>8} {'net':<6} {'layer':<10} {'basis':<6} {'mA':>10} {'width/cuts':>12} {'limit':>7}  from - to (um)")
    for entry in sorted(results, reverse=True)[:arguments.worst]:
        x0, y0, x1, y1 = entry[7]
        print(f"{entry[0]:>8.2f} {entry[1]:<6} {entry[2]:<10} {entry[3]:<6} {entry[4]:>10.4g} {entry[5]:>12} "
              f"{entry[6]:>7g}  ({x0:g}, {y0:g}) - ({x1:g}, {y1:g})")

    print()
    for net, (net_results, counts) in nets.items():
        print(f"FIGURE current_density_{net}_worst_pct {max(net_results)[0]:.3f}")
    print(f"FIGURE current_density_worst_pct {max(results)[0]:.3f}")
    over = sum(1 for entry in results if entry[0] > 100)
    if over:
        print(f"FAIL {over} supply segments over their DC current limit")
        return 1
    print("PASS every supply segment within its DC current limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
