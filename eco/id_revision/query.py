#!/usr/bin/env python3
"""usage: query.py NETLIST DEF LIBERTY REPORT [MACRO_LEF ...]

Finds in release 1.3's final netlist the nets that carry the ID read into the read-data
registers: every net of their fan-in cones is simulated on random register states, and a net
that equals a function of the access address and the executing flag is named. The cones of the
revision field's bits are printed with cell places, and the spare clusters are ranked by the
distance of their centres to the select net's driver, each with the reach that the clusters
left complete would have if it were used."""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "SUM", "COUT", "GCLK", "Z"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
VECTORS = 1024
MASK = (1 << VECTORS) - 1
READ_DATA = "u_registers.read_data[{}]$_DFFE_PP_"
ADDRESS = "u_registers.access_address[{}]"
EXECUTING = "u_registers.executing"
FIELD = range(4, 8)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for found in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body)}
        cells[name.lstrip("\\")] = (kind, pins)
    drivers, loads = {}, {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            net = net.lstrip("\\")
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            elif pin not in SUPPLIES:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = placed.match(line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(3)) / 1000, int(found.group(4)) / 1000)
    return places


def read_functions(path):
    functions, cell, pin = {}, None, None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell:
            functions[cell][pin] = found.group(1)
    return functions


def sequential(kind):
    short = kind.split("__")[-1]
    return short.startswith(("df", "sdf", "dl", "edf")) or "sram" in kind


class Simulator:
    def __init__(self, cells, drivers, functions, fixed):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.values = dict(fixed)

    def value(self, net):
        net = net.lstrip("\\")
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", ""):
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.drivers:
            return self.values.setdefault(net, random.getrandbits(VECTORS))
        name, pin = self.drivers[net]
        kind, pins = self.cells[name]
        function = self.functions.get(kind, {}).get(pin)
        if function is None or sequential(kind):
            return self.values.setdefault(net, random.getrandbits(VECTORS))
        inputs = {symbol: self.value(pins[symbol]) for symbol in set(re.findall(r"[A-Za-z_]\w*", function))}
        expression = re.sub(r"[A-Za-z_]\w*", lambda found: f"inputs['{found.group(0)}']", function.replace("!", "~"))
        result = eval(expression) & MASK
        self.values[net] = result
        return result


def cone(cells, drivers, net):
    seen, stack = set(), [net]
    while stack:
        net = stack.pop().lstrip("\\")
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        kind, pins = cells[drivers[net][0]]
        if sequential(kind):
            continue
        stack += [other for pin, other in pins.items() if pin not in OUTPUTS | SUPPLIES]
    return seen


def main():
    netlist, def_path, liberty, report_path = sys.argv[1:5]
    macro_lefs = sys.argv[5:]
    random.seed(1)
    sys.setrecursionlimit(100000)
    cells, drivers, loads = read_netlist(netlist)
    places = read_places(def_path)
    functions = read_functions(liberty)
    report = open(report_path, "w")

    def say(text=""):
        report.write(text + "\n")
        print(text)

    def place(name):
        x, y = places.get(name, (float("nan"), float("nan")))
        return f"({x:.1f}, {y:.1f})"

    # a quarter of the vectors read the ID, the rest other local and far addresses
    addresses = [0 if k % 4 == 0 else random.randrange(16) if k % 4 == 1 else random.randrange(4096) for k in range(VECTORS)]
    fixed = {ADDRESS.format(bit): sum(((address >> bit) & 1) << k for k, address in enumerate(addresses)) for bit in range(12)}
    identity = sum(1 << k for k, address in enumerate(addresses) if address == 0)
    simulator = Simulator(cells, drivers, functions, fixed)
    executing = simulator.value(EXECUTING)

    nets = set()
    for bit in range(32):
        nets |= cone(cells, drivers, cells[READ_DATA.format(bit)][1]["D"])
    say(f"{len(nets)} nets in the fan-in cones of the 32 read-data registers")
    say()
    say("nets equal to an ID decode")
    wanted = {
        "address == ID": identity,
        "address != ID": MASK ^ identity,
        "executing && address == ID": identity & executing,
        "!(executing && address == ID)": MASK ^ (identity & executing),
    }
    for net in sorted(nets):
        for meaning, reference in wanted.items():
            if simulator.value(net) == reference:
                name, pin = drivers[net]
                say(f"  {net:<12} {meaning:<32} driven by {name} ({cells[name][0]}) at {place(name)}, "
                    f"{len(loads.get(net, []))} loads")

    for bit in FIELD:
        register = READ_DATA.format(bit)
        say()
        say(f"read_data[{bit}] at {place(register)}")
        stack = [(cells[register][1]["D"], 1)]
        while stack:
            net, depth = stack.pop()
            net = net.lstrip("\\")
            if net not in drivers:
                continue
            name, pin = drivers[net]
            kind, pins = cells[name]
            say(f"  {'  ' * depth}{net} <- {name} {kind.split('__')[-1]} at {place(name)}")
            if depth < 4 and not sequential(kind):
                stack += [(other, depth + 1) for pin, other in sorted(pins.items(), reverse=True)
                          if pin not in OUTPUTS | SUPPLIES]

    say()
    say("clusters by distance of their centres to the select net's driver, and the reach left without each")
    select = [net for net in sorted(nets) if simulator.value(net) == wanted["!(executing && address == ID)"]]
    if not select:
        say("  no select net found")
        return 1
    origin = places[drivers[select[0]][0]]
    library = {}
    check_spares.read_lef(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                       "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"), library)
    for path in macro_lefs:
        check_spares.read_lef(path, library)
    layout = check_spares.read_def(def_path)
    clusters = [cluster for cluster in check_spares.build_clusters(layout, library, [], set()) if cluster.complete]
    centres = check_spares.logic_centres(layout, library)
    ranked = sorted(clusters, key=lambda cluster: abs(cluster.centre[0] - origin[0]) + abs(cluster.centre[1] - origin[1]))
    for cluster in ranked[:4]:
        distance = abs(cluster.centre[0] - origin[0]) + abs(cluster.centre[1] - origin[1])
        left = [other for other in clusters if other is not cluster]
        reached = check_spares.distances(centres, left, layout.dbu)
        worst = max(reached, key=lambda item: item[0])
        beyond = sum(1 for item in reached if item[0] > check_spares.REACH_UM)
        say(f"  {cluster.name}  centre ({cluster.centre[0]:.1f}, {cluster.centre[1]:.1f})  {distance:.1f} um;"
            f" without it {worst[0]:.1f} um at most, {beyond} logic cells beyond {check_spares.REACH_UM:.0f} um")
    return 0

if __name__ == "__main__":
    sys.exit(main())
