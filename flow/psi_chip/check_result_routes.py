import os
import sys

from openroad import Design, Tech, Timing

# routed chip, its parasitics and the slow corner's views, from the flow's environment
tech = Tech()
for library in os.environ["SLOW_LIB_FILES"].split():
    tech.readLiberty(library)
design = Design(tech)
design.readDb(os.environ["PSI_CHECK_ODB"])

# spread limits: about 1% of the route length, and 5 ps, a third of a percent of the 1.5 ns output window
length_limit = float(os.environ.get("PSI_ROUTE_LENGTH_SPREAD_UM", "10"))
delay_limit = float(os.environ.get("PSI_ROUTE_DELAY_SPREAD_PS", "5"))


def fail(messages):
    for message in messages:
        print(f"result routes: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1 if messages else 0)


# Elmore delay of the extracted wire from the partition's pin to the pad's input, with the pad's and the
# diode's input capacitance at their nodes; the partition's view has no output drive for some of these pins,
# so the delay calculator's figures would compare unlike drivers.
def read_spef(path):
    names = {}
    nets = {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*D_NET":
                net = {"pins": {}, "caps": {}, "edges": []}
                nets[words[1]] = net
                section = None
            elif words[0] == "*END":
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CONN" and words[0] == "*I":
                instance, pin = words[1].split(":")
                net["pins"][f"{names[instance]}/{pin}"] = words[1]
            elif section == "*CAP":
                # a coupling capacitance counts in full on this net's side
                for node in words[1:-1]:
                    net["caps"][node] = net["caps"].get(node, 0.0) + float(words[-1])
            elif section == "*RES":
                net["edges"].append((words[1], words[2], float(words[3])))
    return {names.get(key, key): net for key, net in nets.items()}


def elmore(net, source, sink, loads):
    neighbours = {}
    for a, b, resistance in net["edges"]:
        neighbours.setdefault(a, []).append((b, resistance))
        neighbours.setdefault(b, []).append((a, resistance))
    caps = dict(net["caps"])
    for node, cap in loads.items():
        caps[node] = caps.get(node, 0.0) + cap
    # resistance from the source to every node, and each node's parent, in the tree
    parent = {source: None}
    to_node = {source: 0.0}
    order = [source]
    for node in order:
        for other, resistance in neighbours.get(node, []):
            if other not in parent:
                parent[other] = node
                to_node[other] = to_node[node] + resistance
                order.append(other)
    path = set()
    node = sink
    while node is not None:
        path.add(node)
        node = parent[node]
    # each capacitance sees the resistance that its path shares with the path to the sink
    delay = 0.0
    for node, cap in caps.items():
        if node not in parent:
            continue
        shared = node
        while shared not in path:
            shared = parent[shared]
        delay += to_node[shared] * cap
    return delay


spef = read_spef(os.environ["PSI_CHECK_SPEF"])
timing = Timing(design)
corner = timing.getCorners()[0]
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

routes = []
for pin in block.findInst("u_core").getITerms():
    if not pin.isOutputSignal():
        continue
    net = pin.getNet()
    pads = [load for load in net.getITerms() if load.getInst().getMaster().isPad()]
    wire = net.getWire()
    if len(pads) != 1 or wire is None:
        fail([f"{net.getName()} has {len(pads)} pads and {'a' if wire else 'no'} wire"])
    length = wire.getLength() / dbu
    parasitics = spef[net.getName()]
    node = parasitics["pins"]
    loads = {node[load.getInst().getName() + "/" + load.getMTerm().getName()]:
             timing.getPortCap(load, corner, Timing.Max) for load in net.getITerms() if load.isInputSignal()}
    source = node[f"u_core/{pin.getMTerm().getName()}"]
    sink = node[f"{pads[0].getInst().getName()}/{pads[0].getMTerm().getName()}"]
    # ohm times pF is ps
    delay = elmore(parasitics, source, sink, loads)
    routes.append((pin.getMTerm().getName(), length, delay))

print(f"{'pin':12} {'length_um':>10} {'delay_ps':>9}")
for name, length, delay in routes:
    print(f"{name:12} {length:10.2f} {delay:9.2f}")

lengths = [length for _, length, _ in routes]
delays = [delay for _, _, delay in routes]
length_spread = max(lengths) - min(lengths)
delay_spread = max(delays) - min(delays)
print(f"FIGURE result_route_length_um {sum(lengths) / len(lengths):.2f}")
print(f"FIGURE result_route_length_spread_um {length_spread:.2f}")
print(f"FIGURE result_route_delay_ps {sum(delays) / len(delays):.2f}")
print(f"FIGURE result_route_delay_spread_ps {delay_spread:.2f}")

failures = []
if len(routes) != 10:
    failures.append(f"{len(routes)} result pins, expected 10")
if length_spread > length_limit:
    failures.append(f"length spread {length_spread:.2f} um over {length_limit} um")
if delay_spread > delay_limit:
    failures.append(f"delay spread {delay_spread:.2f} ps over {delay_limit} ps")
fail(failures)
