#!/usr/bin/env python3
"""usage: check_spares.py DEF [--list TSV] [--used TSV] [--far TSV] [--macro-lef LEF ...] [--cell-lef LEF]
  [--settings TCL] [--stage-column N ...]"""

import argparse
import os
import re
import sys
import time
import traceback

NAME = "spares"
PREFIX = "sky130_fd_sc_hd__"
TIE_CELL = "conb_1"

# least content of a complete cluster, besides its tie cell
CLUSTER_MIX = [
    ("inv_1", 2),
    ("nand2_1", 2),
    ("nor2_1", 2),
    ("a21oi_1", 1),
    ("o21ai_0", 1),
    ("mux2_2", 1),
    ("xor2_1", 1),
    ("buf_2", 1),
    ("sdfxtp_1", 1),
    ("sdfrtp_1", 1),
]

SHARE_LOW = 1.5
SHARE_HIGH = 3.0
REACH_UM = 200.0
CHANNEL_EDGE_UM = 40.0

LANE_TILES = ["lane_tile0", "lane_tile1", "lane_tile2", "lane_tile3"]
REGISTER_PORT = "register_port"
DOMAINS = {
    "lane_tile0": "lane_clk0",
    "lane_tile1": "lane_clk1",
    "lane_tile2": "lane_clk2",
    "lane_tile3": "lane_clk3",
    "register_port": "reg_clk",
}
DEFAULT_DOMAIN = "core_clk"

CLASSES = ["fill", "tap", "macro", "spare", "spare tie", "tie", "antenna diode", "clock tree", "repair buffer", "logic"]
FILL = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|decap)_")
REPAIR = re.compile(r"^(load_slew|max_cap|max_length|wire|rebuffer|split|hold|input|output|antbuf|antload)\d")
SPARE = re.compile(r"^spare_c(\d\d)_(.+)$")
SPARE_CELL = re.compile(r"^(.+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+([^\s)]+)[^)]*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SUPPLY = ("POWER", "GROUND")
USED_COLUMNS = ("instance", "cell", "cluster", "pin", "net")
TURNED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


def say(text=""):
    print(f"{NAME}: {text}" if text else "", flush=True)


# cell library

def read_lef(path, cells):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF at {path}")
    macro = pin = None
    with open(path, encoding="latin-1") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = words[1]
                pin = None
                cells[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None and len(words) >= 4:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif key == "USE" and pin is not None:
                cells[macro]["pins"][pin]["use"] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def soft_halo(path):
    if not os.path.isfile(path):
        raise CheckError(f"no settings at {path}")
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+soft_halo\s+([0-9.]+)\s*$", line)
            if found:
                return float(found.group(1))
    raise CheckError(f"{path} does not set soft_halo")


# used list

def read_used(path):
    if not os.path.isfile(path):
        raise CheckError(f"no used list at {path}")
    header = None
    used = {}
    with open(path, encoding="latin-1") as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t")]
            where = f"{path} line {number}"
            if header is None:
                missing = [column for column in USED_COLUMNS if column not in fields]
                if missing:
                    raise CheckError(f"{where}: the header lacks {', '.join(missing)}")
                header = fields
                continue
            if len(fields) != len(header) or not all(fields):
                raise CheckError(f"{where}: unparsed line: {text[:80]}")
            row = dict(zip(header, fields))
            key = (row["instance"], row["pin"])
            if key in used:
                raise CheckError(f"{where}: {row['instance']} {row['pin']} is listed twice")
            used[key] = row
    if header is None:
        raise CheckError(f"{path} holds no header")
    if not used:
        raise CheckError(f"{path} lists no pin")
    return used


# The DEF may escape any character with a backslash (net\[3\]), so names are compared without the escapes.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# layout

# With head_only a statement is cut at its first +, so that the routes of the nets are skipped unread.
def statements(lines, key, head_only):
    end = "END " + key
    head = None
    done = False
    for line in lines:
        text = line.strip()
        if head is None:
            if not text or text.startswith("#"):
                continue
            if text == end:
                return
            if not text.startswith("-"):
                raise CheckError(f"{key}: unparsed line: {text[:80]}")
            head = []
            done = False
        closed = text.endswith(";")
        if not done:
            if head_only and "+" in text:
                words = text.split()
                if "+" in words:
                    head.extend(words[:words.index("+")])
                    done = True
                else:
                    head.append(text)
            else:
                head.append(text[:-1] if closed else text)
        if closed:
            yield " ".join(head)
            head = None
    raise CheckError(f"{key}: the file ends inside the section")


def skip_section(lines, key):
    end = "END " + key
    for line in lines:
        if line.strip() == end:
            return
    raise CheckError(f"{key}: the file ends inside the section")


class Layout:
    def __init__(self):
        self.dbu = None
        self.regions = {}
        self.masters = {}
        self.classes = dict.fromkeys(CLASSES, 0)
        self.unplaced = {}
        self.logic = []
        self.spares = []
        self.macros = []
        self.odd_names = []
        self.pin_nets = {}
        self.net_pins = {}
        self.rail_pins = set()
        self.rail_wildcards = set()
        self.sections = set()
        self.ended = False


def classify(name, master):
    if FILL.match(master):
        return "fill"
    if master == PREFIX + "tapvpwrvgnd_1":
        return "tap"
    if not master.startswith(PREFIX):
        return "macro"
    if name.startswith("spare_c"):
        return "spare"
    if master == PREFIX + TIE_CELL:
        return "tie"
    if master == PREFIX + "diode_2":
        return "antenna diode"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffer"
    return "logic"


def read_components(layout, lines, count):
    seen = 0
    for text in statements(lines, "COMPONENTS", False):
        seen += 1
        words = text.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"COMPONENTS: unparsed statement: {text[:80]}")
        name, master = words[1], words[2]
        layout.masters[master] = layout.masters.get(master, 0) + 1
        kind = classify(name, master)
        placed = PLACEMENT.search(text)
        if kind == "spare":
            spare = SPARE.match(name)
            if not spare:
                layout.odd_names.append(name)
            elif spare.group(2) == "tie":
                kind = "spare tie"
        layout.classes[kind] += 1
        if kind in ("fill", "tap", "tie", "antenna diode", "clock tree", "repair buffer"):
            continue
        if placed is None:
            layout.unplaced[kind] = layout.unplaced.get(kind, 0) + 1
            continue
        record = (name, master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
        if kind == "logic":
            layout.logic.append(record)
        elif kind == "macro":
            layout.macros.append(record)
        elif SPARE.match(name):
            layout.spares.append(record)
    if seen != count:
        raise CheckError(f"COMPONENTS: {seen} statements read, the header gives {count}")


def read_regions(layout, lines, count):
    seen = 0
    for text in statements(lines, "REGIONS", False):
        seen += 1
        words = text.split()
        points = [(int(x), int(y)) for x, y in POINT.findall(text.split("+")[0])]
        if len(words) < 2 or not points or len(points) % 2:
            raise CheckError(f"REGIONS: unparsed statement: {text[:80]}")
        boxes = []
        for first, second in zip(points[0::2], points[1::2]):
            boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
        layout.regions[words[1]] = boxes
    if seen != count:
        raise CheckError(f"REGIONS: {seen} statements read, the header gives {count}")


# a wildcard such as ( * VGND ) puts that pin of every cell on the rail
def read_special_nets(layout, lines, count):
    seen = 0
    for text in statements(lines, "SPECIALNETS", True):
        seen += 1
        for instance, pin in CONNECTION.findall(text):
            if instance == "*":
                layout.rail_wildcards.add(pin)
            elif instance.startswith("spare_c"):
                layout.rail_pins.add((instance, pin))
    if seen != count:
        raise CheckError(f"SPECIALNETS: {seen} statements read, the header gives {count}")


# only nets that touch a spare are kept
def read_nets(layout, lines, count):
    seen = 0
    for text in statements(lines, "NETS", True):
        seen += 1
        if "spare_c" not in text:
            continue
        words = text.split(None, 2)
        if len(words) < 2:
            raise CheckError(f"NETS: unparsed statement: {text[:80]}")
        net = words[1]
        pins = CONNECTION.findall(text)
        layout.net_pins[net] = pins
        for instance, pin in pins:
            if instance.startswith("spare_c"):
                layout.pin_nets.setdefault((instance, pin), []).append(net)
    if seen != count:
        raise CheckError(f"NETS: {seen} statements read, the header gives {count}")


READERS = {
    "COMPONENTS": read_components,
    "REGIONS": read_regions,
    "SPECIALNETS": read_special_nets,
    "NETS": read_nets,
}


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    layout = Layout()
    with open(path, encoding="latin-1") as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise CheckError(f"unparsed units: {line.strip()}")
                layout.dbu = int(words[3])
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout.ended = True
            elif len(words) >= 3 and words[1].isdigit() and words[2] == ";" and key.isupper():
                if key in READERS:
                    READERS[key](layout, lines, int(words[1]))
                else:
                    skip_section(lines, key)
                layout.sections.add(key)
    if layout.dbu is None:
        raise CheckError("the DEF gives no UNITS DISTANCE MICRONS")
    missing = [key for key in ("COMPONENTS", "NETS", "SPECIALNETS") if key not in layout.sections]
    if missing:
        raise CheckError(f"the DEF lacks {', '.join(missing)}")
    if not layout.ended:
        raise CheckError("the DEF ends without END DESIGN")
    return layout


# geometry

def cell_box(cells, dbu, master, x, y, orient):
    size = cells.get(master, {}).get("size")
    if size is None:
        raise CheckError(f"no size for {master}")
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# The logic channel of a stage's column lies between the top of its lower SRAM and the bottom of its
# upper one, within both in x. Returns the channel, or None with the reason.
def stage_channel(layout, cells, stage):
    found = {}
    for part in ("u_coefficients", "u_history"):
        pattern = re.compile(rf"(^|[./])g_stage\[{stage}\][./](.*[./])?{part}[./]u_macro$")
        boxes = [cell_box(cells, layout.dbu, master, x, y, orient) for name, master, x, y, orient in layout.macros
                 if pattern.search(plain(name))]
        if not boxes:
            return None, f"no SRAM g_stage[{stage}]...{part}.u_macro"
        if len(boxes) > 1:
            return None, f"{len(boxes)} SRAMs match g_stage[{stage}]...{part}.u_macro"
        found[part] = boxes[0]
    lower, upper = found["u_coefficients"], found["u_history"]
    channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
    if channel[0] >= channel[2] or channel[1] >= channel[3]:
        return None, "no channel between its SRAMs"
    return channel, None


class Cluster:
    def __init__(self, number):
        self.name = f"spare_c{number}"
        self.prefix = self.name + "_"
        self.cells = []
        self.counts = {}
        self.left = {}
        self.used = []
        self.tie = None
        self.missing = []
        self.missing_left = []
        self.region = "none"
        self.straddles = []

    @property
    def complete(self):
        return not self.missing

    @property
    def complete_left(self):
        return not self.missing_left

    def place(self, regions, dbu):
        self.box = bounds([cell["box"] for cell in self.cells])
        self.centre = ((self.box[0] + self.box[2]) / 2 / dbu, (self.box[1] + self.box[3]) / 2 / dbu)
        for name, boxes in sorted(regions.items()):
            held = [any(inside(cell["box"], box) for box in boxes) for cell in self.cells]
            touched = any(overlaps(cell["box"], box) for cell in self.cells for box in boxes)
            if all(held):
                self.region = name
            elif touched:
                self.straddles.append(name)
        self.domain = DOMAINS.get(self.region, DEFAULT_DOMAIN)


def build_clusters(layout, cells, faults, used_names):
    clusters = {}
    for name, master, x, y, orient in layout.spares:
        found = SPARE.match(name)
        cluster = clusters.setdefault(found.group(1), Cluster(found.group(1)))
        box = cell_box(cells, layout.dbu, master, x, y, orient)
        cell = {"name": name, "master": master, "box": box, "tie": found.group(2) == "tie"}
        cluster.cells.append(cell)
        short = master[len(PREFIX):] if master.startswith(PREFIX) else master
        if cell["tie"]:
            if short != TIE_CELL:
                faults.append(("naming", f"{name} is a {master}, not a {TIE_CELL}"))
            else:
                cluster.tie = name
            continue
        named = SPARE_CELL.match(found.group(2))
        if not named or named.group(1) != short:
            faults.append(("naming", f"{name} is a {master}"))
        cluster.counts[short] = cluster.counts.get(short, 0) + 1
        if name in used_names:
            cluster.used.append(cell)
        else:
            cluster.left[short] = cluster.left.get(short, 0) + 1
    for cluster in clusters.values():
        if cluster.tie is None:
            cluster.missing.append("tie")
            cluster.missing_left.append("tie")
        for short, least in CLUSTER_MIX:
            have = cluster.counts.get(short, 0)
            if have < least:
                cluster.missing.append(f"{short} {have} of {least}")
            have = cluster.left.get(short, 0)
            if have < least:
                cluster.missing_left.append(f"{short} {have} of {least}")
        cluster.place(layout.regions, layout.dbu)
        for region in cluster.straddles:
            faults.append(("region", f"{cluster.name} lies partly in {region}"))
    return [clusters[number] for number in sorted(clusters)]


# tie-off

# Pins in the used list are judged by judge_used. With a used list, a pin off its tie that the list
# does not name is reported as such, and without one the messages of release 1.3 stay.
def judge_ties(layout, cells, clusters, faults, used):
    for cluster in clusters:
        tie_nets = set()
        if cluster.tie is not None:
            for pin in ("HI", "LO"):
                tie_nets.update(layout.pin_nets.get((cluster.tie, pin), []))
                if (cluster.tie, pin) in layout.rail_pins:
                    faults.append(("tie-off", f"{cluster.tie} {pin} is on a rail"))
            high = set(layout.pin_nets.get((cluster.tie, "HI"), []))
            low = set(layout.pin_nets.get((cluster.tie, "LO"), []))
            if high & low:
                faults.append(("tie-off", f"{cluster.tie} HI and LO share net {sorted(high & low)[0]}"))
        for net in sorted(tie_nets):
            strangers = [f"{instance}/{pin}" for instance, pin in layout.net_pins[net]
                         if not instance.startswith(cluster.prefix)]
            if strangers:
                faults.append(("tie-off", f"net {net} of {cluster.tie} also holds {', '.join(strangers[:4])}"))
        for cell in cluster.cells:
            if cell["tie"]:
                continue
            for pin, kind in sorted(cells[cell["master"]]["pins"].items()):
                if kind["use"] in SUPPLY or (used is not None and (cell["name"], pin) in used):
                    continue
                nets = layout.pin_nets.get((cell["name"], pin), [])
                railed = (cell["name"], pin) in layout.rail_pins or pin in layout.rail_wildcards
                place = f"{cell['name']} {pin}"
                off = [net for net in nets if net not in tie_nets]
                if used is not None and off:
                    faults.append(("unlisted", f"{place} is on {off[0]}, connected but not in the change's list"))
                    continue
                if kind["direction"].startswith("OUTPUT"):
                    if nets or railed:
                        faults.append(("tie-off", f"{place} is an output on {(nets or ['a rail'])[0]}"))
                    continue
                if railed:
                    faults.append(("tie-off", f"{place} is on a rail"))
                elif not nets:
                    faults.append(("tie-off", f"{place} is floating"))
                elif len(nets) > 1 or nets[0] not in tie_nets:
                    faults.append(("tie-off", f"{place} is on {nets[0]}, not on a net of {cluster.prefix}tie"))


# used spares

def pin_faults(layout, cells, spares, instance, pin, row):
    if instance not in spares:
        return [f"{instance} is listed but is no spare of the layout"]
    cluster, cell = spares[instance]
    if cell["tie"]:
        return [f"{instance} is listed but is a tie cell, not a spare"]
    texts = []
    if row["cell"] != cell["master"]:
        texts.append(f"{instance} is a {cell['master']}, the list gives {row['cell']}")
    if row["cluster"] not in (cluster.name, cluster.name[len("spare_"):]):
        texts.append(f"{instance} is in {cluster.name}, the list gives {row['cluster']}")
    kind = cells[cell["master"]]["pins"].get(pin)
    if kind is None or kind["use"] in SUPPLY:
        return texts + [f"{instance} has no signal pin {pin}"]
    nets = layout.pin_nets.get((instance, pin), [])
    railed = (instance, pin) in layout.rail_pins or pin in layout.rail_wildcards
    if railed or [plain(net) for net in nets] != [plain(row["net"])]:
        found = "a rail" if railed else " and ".join(nets) or "no net"
        texts.append(f"{instance} {pin} is on {found}, the list gives {row['net']}")
    return texts


# returns the number of listed pins with a fault
def judge_used(layout, cells, clusters, used, faults):
    spares = {cell["name"]: (cluster, cell) for cluster in clusters for cell in cluster.cells}
    wrong = 0
    for (instance, pin), row in sorted(used.items()):
        texts = pin_faults(layout, cells, spares, instance, pin, row)
        faults += [("used", text) for text in texts]
        wrong += bool(texts)
    return wrong


def loads(layout, instance, pin, nets):
    held = [f"{other}/{other_pin}" if other != "PIN" else f"port {other_pin}"
            for net in nets for other, other_pin in layout.net_pins.get(net, [])
            if (other, other_pin) != (instance, pin)]
    return ", ".join(held) if held else "no load"


def used_table(layout, cells, clusters, used):
    say()
    say(f"{'cluster':<11} {'instance':<24} {'cell':<10} {'pin':<8} {'net':<24} use")
    for cluster in clusters:
        tie_nets = set()
        if cluster.tie is not None:
            for pin in ("HI", "LO"):
                tie_nets.update(layout.pin_nets.get((cluster.tie, pin), []))
        for cell in sorted(cluster.used, key=lambda cell: cell["name"]):
            short = cell["master"][len(PREFIX):] if cell["master"].startswith(PREFIX) else cell["master"]
            for pin, kind in sorted(cells[cell["master"]]["pins"].items()):
                if kind["use"] in SUPPLY:
                    continue
                nets = layout.pin_nets.get((cell["name"], pin), [])
                output = kind["direction"].startswith("OUTPUT")
                if (cell["name"], pin) in used:
                    use = "listed, drives " + loads(layout, cell["name"], pin, nets) if output else "listed"
                elif output:
                    use = "open" if not nets else ""
                else:
                    use = "tie" if nets and set(nets) <= tie_nets else ""
                say(f"{cluster.name:<11} {cell['name']:<24} {short:<10} {pin:<8} {' '.join(nets) or '-':<24} {use}")


# report

def write_far(path, def_path, used_path, far):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as table:
        table.write(f"# generated by scripts/check_spares.py from {def_path} and {used_path}; logic cells further than"
                    f" {REACH_UM:.0f} um from every cluster that stays complete after the change\n")
        table.write("instance\tx_um\ty_um\tdistance_um\tnearest_cluster\n")
        for distance, name, x, y, nearest in far:
            table.write(f"{name}\t{x:.3f}\t{y:.3f}\t{distance:.1f}\t{nearest}\n")


def write_list(path, def_path, clusters, dbu, used):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    pairs = {}
    if used is not None:
        for (instance, pin), row in sorted(used.items()):
            pairs.setdefault(instance, []).append(f"{pin}={row['net']}")
    with open(path, "w") as table:
        table.write(f"# generated by scripts/check_spares.py from {def_path}; one line per spare or tie cell;"
                    " x_um and y_um give the cell centre")
        if used is None:
            table.write("\n")
            table.write("instance\tcell\tx_um\ty_um\tcluster\tregion\tclock_domain\n")
        else:
            table.write("; use gives the connected pins of a used spare\n")
            table.write("instance\tcell\tx_um\ty_um\tcluster\tregion\tclock_domain\tuse\n")
        for cluster in clusters:
            for cell in sorted(cluster.cells, key=lambda cell: cell["name"]):
                box = cell["box"]
                table.write(f"{cell['name']}\t{cell['master']}\t{(box[0] + box[2]) / 2 / dbu:.3f}\t"
                            f"{(box[1] + box[3]) / 2 / dbu:.3f}\t{cluster.name}\t{cluster.region}\t{cluster.domain}")
                if used is None:
                    table.write("\n")
                elif cell["tie"]:
                    table.write("\ttie\n")
                elif cell["name"] in pairs:
                    table.write(f"\tused {' '.join(pairs[cell['name']])}\n")
                else:
                    table.write("\tunused\n")


def logic_centres(layout, cells):
    centres = []
    for name, master, x, y, orient in layout.logic:
        box = cell_box(cells, layout.dbu, master, x, y, orient)
        centres.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return centres


# distance in um from every logic cell to the nearest of the clusters, with that cluster's name
def distances(centres, clusters, dbu):
    points = [(cluster.name, cluster.centre[0] * dbu, cluster.centre[1] * dbu) for cluster in clusters]
    result = []
    for name, x, y in centres:
        nearest = min(points, key=lambda point: abs(x - point[1]) + abs(y - point[2]))
        distance = abs(x - nearest[1]) + abs(y - nearest[2])
        result.append((distance / dbu, name, x / dbu, y / dbu, nearest[0]))
    return result


def figure(passed, label, value, bound):
    state = passed if isinstance(passed, str) else "pass" if passed else "fail"
    say(f"{state}  {label:<38} {value:<44} {bound}")


def run(arguments):
    started = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_lef = arguments.cell_lef or os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
    settings = arguments.settings or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")

    cells = {}
    read_lef(cell_lef, cells)
    for path in arguments.macro_lef:
        read_lef(path, cells)
    halo_um = soft_halo(settings)
    used = read_used(arguments.used) if arguments.used else None
    used_names = {instance for instance, pin in used} if used else set()

    layout = read_def(arguments.def_path)
    dbu = layout.dbu
    read_time = time.time() - started
    say(f"read {arguments.def_path} in {read_time:.1f} s, {sum(layout.classes.values())} components")

    unknown = sorted(master for master in layout.masters if master not in cells)
    if unknown:
        raise CheckError(f"masters missing from the LEFs: {' '.join(unknown[:6])}")

    faults = []
    misses = []
    if layout.odd_names:
        faults += [("naming", f"{name} does not follow spare_cNN_*") for name in layout.odd_names]
    for kind, number in sorted(layout.unplaced.items()):
        faults.append(("placement", f"{number} {kind} cells unplaced"))

    # classes
    say()
    for kind in CLASSES:
        say(f"class {kind:<14} {layout.classes[kind]:>8}")

    # clusters
    clusters = build_clusters(layout, cells, faults, used_names)
    complete = [cluster for cluster in clusters if cluster.complete]
    say()
    say(f"{'cluster':<11} {'cells':>5} {'x um':>9} {'y um':>9}  {'region':<14} {'domain':<10} complete")
    for cluster in clusters:
        state = "yes" if cluster.complete else "no, lacks " + ", ".join(cluster.missing)
        if cluster.complete and not cluster.complete_left:
            state = "as placed, no after the change (lacks " + ", ".join(cluster.missing_left) + ")"
        say(f"{cluster.name:<11} {len(cluster.cells):>5} {cluster.centre[0]:>9.2f} {cluster.centre[1]:>9.2f}  "
            f"{cluster.region:<14} {cluster.domain:<10} {state}")
    if not clusters:
        say("no spare clusters")
    if used is not None:
        used_table(layout, cells, clusters, used)

    # spare count
    by_type = {}
    for cluster in clusters:
        for short, number in cluster.counts.items():
            by_type[short] = by_type.get(short, 0) + number
    spare_total = sum(by_type.values())
    say()
    for short in sorted(by_type):
        say(f"spare {short:<12} {by_type[short]:>6}")
    placed = " as placed" if used is not None else ""
    say(f"spare total        {spare_total:>6} in {len(clusters)} clusters, {len(complete)} complete{placed}, "
        f"{layout.classes['spare tie']} ties")
    if used is not None:
        used_count = sum(len(cluster.used) for cluster in clusters)
        say(f"spares placed {spare_total}, used {used_count}, left {spare_total - used_count}")
        emptied = [cluster.name for cluster in clusters if cluster.complete and not cluster.complete_left]
        say(f"clusters the change leaves incomplete: {' '.join(emptied) or 'none'}")
    say()

    logic_count = len(layout.logic)
    share = 100.0 * spare_total / logic_count if logic_count else 0.0
    passed = logic_count > 0 and SHARE_LOW <= share <= SHARE_HIGH
    figure(passed, "share of logic cells", f"{share:.2f}% ({spare_total} of {logic_count})",
           f"{SHARE_LOW}% to {SHARE_HIGH}%")
    if not passed:
        misses.append("share")

    # reach
    centres = logic_centres(layout, cells)
    if complete and layout.logic:
        reach, name, _, _, nearest = max(distances(centres, complete, dbu), key=lambda item: item[0])
        passed = reach <= REACH_UM
        figure(passed, "reach of a complete cluster", f"{reach:.1f} um, {name} to {nearest}",
               f"at most {REACH_UM:.0f} um")
    else:
        passed = False
        figure(False, "reach of a complete cluster", "no complete cluster" if layout.logic else "no logic cells",
               f"at most {REACH_UM:.0f} um")
    if not passed:
        misses.append("reach")

    # Used spares may take reach away, so the reach that is left is stated and its far cells listed, not failed.
    if used is not None and layout.logic:
        left = [cluster for cluster in clusters if cluster.complete_left]
        if left:
            reached = distances(centres, left, dbu)
        else:
            reached = [(float("inf"), name, x / dbu, y / dbu, "none") for name, x, y in centres]
        far = sorted((item for item in reached if item[0] > REACH_UM), key=lambda item: (-item[0], item[1]))
        worst = max(reached, key=lambda item: item[0])
        value = f"{worst[0]:.1f} um, {worst[1]} to {worst[4]}" if left else "no complete cluster left"
        figure("note", "reach of the clusters left complete", value, f"{len(far)} logic cells beyond {REACH_UM:.0f} um")
        far_path = arguments.far
        if far_path is None and arguments.list:
            root, extension = os.path.splitext(arguments.list)
            far_path = f"{root}_far{extension or '.tsv'}"
        if far_path:
            write_far(far_path, arguments.def_path, arguments.used, far)
            say(f"note  logic cells beyond {REACH_UM:.0f} um of the clusters left complete are listed in {far_path}")
        else:
            for distance, name, x, y, nearest in far:
                say(f"far   {name} at {x:.3f} {y:.3f} um, {distance:.1f} um from {nearest}")

    # regions
    for region in LANE_TILES + [REGISTER_PORT]:
        held = [cluster.name for cluster in complete if cluster.region == region]
        if region not in layout.regions:
            figure(False, f"complete cluster in {region}", "region missing from the DEF", "at least 1")
            misses.append(f"{region} missing")
        else:
            figure(bool(held), f"complete cluster in {region}", " ".join(held) or "none", "at least 1")
            if not held:
                misses.append(region)
            elif used is not None and not any(cluster.complete_left for cluster in complete
                                              if cluster.region == region):
                say(f"note  the change leaves no complete cluster in {region}")

    # stage columns
    for stage in arguments.stage_column:
        label = f"complete cluster in stage {stage} column"
        channel, problem = stage_channel(layout, cells, stage)
        if channel is None:
            figure(False, label, problem, "at least 1")
            misses.append(f"stage {stage} column, {problem}")
            continue
        held = [cluster for cluster in complete if all(inside(cell["box"], channel) for cell in cluster.cells)]
        figure(bool(held), label, " ".join(cluster.name for cluster in held) or "none",
               f"at least 1, x {channel[0] / dbu:.1f} to {channel[2] / dbu:.1f} um, y {channel[1] / dbu:.1f} to"
               f" {channel[3] / dbu:.1f} um")
        if not held:
            misses.append(f"stage {stage} column")
        elif used is not None and not any(cluster.complete_left for cluster in held):
            say(f"note  the change leaves no complete cluster in stage {stage} column")

    # macro halos
    halo = round(halo_um * dbu)
    near = []
    for name, master, x, y, orient in layout.macros:
        box = cell_box(cells, dbu, master, x, y, orient)
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        near += [(cell["name"], name) for cluster in clusters for cell in cluster.cells if overlaps(cell["box"], grown)]
    for cell, macro in near:
        faults.append(("halo", f"{cell} inside the halo of {macro}"))
    figure(not near, f"spare cells in macro halos ({halo_um} um)", f"{len(near)} cells by {len(layout.macros)} macros", "0")
    if near:
        misses.append("halo")

    # capture channel
    south, north = layout.regions.get("capture_south"), layout.regions.get("capture_north")
    if south and north:
        south, north = bounds(south), bounds(north)
        channel = (south[0], south[3], south[2], north[1])
        edge = round(CHANNEL_EDGE_UM * dbu)
        across = []
        for cluster in clusters:
            if overlaps(cluster.box, channel):
                if not (cluster.box[2] <= channel[0] + edge or cluster.box[0] >= channel[2] - edge):
                    across.append(cluster.name)
        for name in across:
            faults.append(("channel", f"{name} reaches the middle of the capture channel"))
        figure(not across, "clusters across the capture channel",
               f"{len(across)}, channel x {channel[0] / dbu:.1f} to {channel[2] / dbu:.1f} um",
               f"0, within {CHANNEL_EDGE_UM:.0f} um of a side")
        if (south[0], south[2]) != (north[0], north[2]):
            say(f"note  capture_north spans x {north[0] / dbu:.1f} to {north[2] / dbu:.1f} um, the channel"
                " takes capture_south's")
        if across:
            misses.append("channel")
    else:
        figure(False, "clusters across the capture channel", "capture regions missing from the DEF", "0")
        misses.append("channel regions missing")

    # tie-off
    judge_ties(layout, cells, clusters, faults, used)
    tie_faults = [text for kind, text in faults if kind in ("tie-off", "unlisted")]
    listed = used or {}
    pins = sum(1 for cluster in clusters for cell in cluster.cells if not cell["tie"]
               for pin, kind in cells[cell["master"]]["pins"].items()
               if kind["use"] not in SUPPLY and (cell["name"], pin) not in listed)
    figure(not tie_faults, "spare pins tied off as required", f"{pins - len(tie_faults)} of {pins}", "all")
    wrong = 0
    if used is not None:
        wrong = judge_used(layout, cells, clusters, used, faults)
        figure(not wrong, "used spare pins as listed", f"{len(used) - wrong} of {len(used)}", "all")

    say()
    for kind, text in faults:
        say(f"fail  {kind:<10} {text}")
    for kind in ("used", "unlisted", "tie-off", "halo", "naming", "region", "placement"):
        if any(fault[0] == kind for fault in faults) and kind not in misses:
            misses.append(kind)
    floating = sum(1 for text in tie_faults if text.endswith("floating"))
    if floating:
        misses[misses.index("tie-off")] = f"tie-off, {floating} floating"
    if wrong:
        misses[misses.index("used")] = f"used, {wrong} of {len(used)} not as listed"
    unlisted = sum(1 for kind, text in faults if kind == "unlisted")
    if unlisted:
        misses[misses.index("unlisted")] = f"unlisted, {unlisted} connected"

    if arguments.list:
        write_list(arguments.list, arguments.def_path, clusters, dbu, used)
        say(f"spare list in {arguments.list}")
    say(f"checked in {time.time() - started:.1f} s")
    if misses:
        say(f"fail ({', '.join(misses)})")
        return 1
    say("pass")
    return 0


def stage_number(text):
    if not text.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not a stage number")
    return int(text)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split(": ", 1)[1])
    parser.add_argument("def_path")
    parser.add_argument("--list")
    parser.add_argument("--used")
    parser.add_argument("--far")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--cell-lef")
    parser.add_argument("--settings")
    parser.add_argument("--stage-column", type=stage_number, action="append", default=[])
    arguments = parser.parse_args()
    arguments.stage_column = sorted(set(arguments.stage_column))
    try:
        return run(arguments)
    except CheckError as error:
        say(f"fail ({error})")
    except Exception:
        print(traceback.format_exc(), flush=True)
        say("fail (internal error, see above)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
