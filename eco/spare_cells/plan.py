#!/usr/bin/env python3
"""usage: plan.py DEF SETTINGS OUT_TSV REPORT LEF [LEF ...] [--stage-column N ...]"""
import collections
import heapq
import math
import re
import sys

# one cluster, tie cell apart
MIX = [
    ("sky130_fd_sc_hd__sdfrtp_1", 1),
    ("sky130_fd_sc_hd__sdfxtp_1", 1),
    ("sky130_fd_sc_hd__mux2_2", 1),
    ("sky130_fd_sc_hd__xor2_1", 1),
    ("sky130_fd_sc_hd__a21oi_1", 1),
    ("sky130_fd_sc_hd__o21ai_0", 1),
    ("sky130_fd_sc_hd__buf_2", 1),
    ("sky130_fd_sc_hd__nand2_1", 2),
    ("sky130_fd_sc_hd__nor2_1", 2),
    ("sky130_fd_sc_hd__inv_1", 2),
]
TIE = "sky130_fd_sc_hd__conb_1"

# Targets are chosen for 180 um so that a cluster's centre, which lies within 20 um of its target,
# still leaves every logic cell within the specification's 200 um.
REACH = 200.0
PLAN_REACH = 180.0
CANDIDATE_STEP = 10.0
SIDE_STRIP = 40.0
# a cluster's cells lie within a square of this side (um), in rows this far from its target
MAX_SPREAD = 40.0
LOOSE_SPREAD = 80.0
ROW_SEARCH = 12

LAYOUT_PREFIXES = re.compile(
    r"^(clkbuf_|clkload|ANTENNA_|(load_slew|max_cap|max_length|wire|rebuffer|split|hold|input|output|antbuf|antload)\d)")


def fail(message):
    sys.exit("plan: " + message)


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        fail("no %s section" % name)
    return text[start:end]


def read_lef_sizes(path):
    sizes = {}
    for match in re.finditer(r"MACRO (\S+)(.*?)\n\s*END\s+\1\b", open(path).read(), re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_setting(path, name):
    match = re.search(r"^set %s (\S+)" % name, open(path).read(), re.M)
    if not match:
        fail("no %s in %s" % (name, path))
    return float(match.group(1))


def classify(name, master):
    if "__fill_" in master or "__decap_" in master:
        return "fill"
    if master.endswith("tapvpwrvgnd_1"):
        return "tap"
    if not master.startswith("sky130_fd_sc_hd__"):
        return "macro"
    if master == TIE:
        return "tie"
    if master.endswith("__diode_2"):
        return "diode"
    if LAYOUT_PREFIXES.match(name):
        return "clock" if name.startswith(("clkbuf_", "clkload")) else "repair"
    return "logic"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# the options may stand anywhere, the positional arguments keep their order
def parse_arguments(words):
    positional, stages = [], []
    words = iter(words)
    for word in words:
        if word == "--stage-column":
            value = next(words, "")
        elif word.startswith("--stage-column="):
            value = word.split("=", 1)[1]
        else:
            positional.append(word)
            continue
        if not value.isdigit():
            fail("--stage-column takes a stage number, not '%s'" % value)
        if int(value) not in stages:
            stages.append(int(value))
    return positional, stages


# the logic channel of a stage's column, between the top of its lower SRAM and the bottom of its upper one
def stage_channel(cells, stage, def_path):
    found = {}
    for part in ("u_coefficients", "u_history"):
        pattern = re.compile(r"(^|[./])g_stage\[%d\][./](.*[./])?%s[./]u_macro$" % (stage, part))
        boxes = [box for name, master, box, kind in cells if kind == "macro" and pattern.search(plain(name))]
        if len(boxes) != 1:
            fail("%s SRAM g_stage[%d]...%s.u_macro in %s" % ("no" if not boxes else "more than one", stage, part, def_path))
        found[part] = boxes[0]
    lower, upper = found["u_coefficients"], found["u_history"]
    channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
    if channel[2] <= channel[0] or channel[3] <= channel[1]:
        fail("the SRAMs of stage %d leave no channel between them" % stage)
    return channel


def main():
    arguments, stages = parse_arguments(sys.argv[1:])
    if len(arguments) < 5:
        fail(__doc__)
    def_path, settings_path, out_path, report_path = arguments[:4]
    text = open(def_path).read()
    sizes = {}
    for lef_path in arguments[4:]:
        sizes.update(read_lef_sizes(lef_path))
    soft_halo = read_setting(settings_path, "soft_halo")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # placed cells
    cells = []
    for match in re.finditer(r"\n\s*- (\S+) (\S+)\s*((?:[^;])*);", section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        place = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail("unplaced component %s" % name)
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        orient = place.group(4)
        if master not in sizes:
            fail("no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, (x, y, x + width, y + height), classify(name, master)))

    channels = {stage: stage_channel(cells, stage, def_path) for stage in stages}

    rows = []
    for match in re.finditer(r"\nROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y) / scale, int(x) / scale, (int(x) + int(count) * int(step)) / scale, orient, int(step) / scale))
    if not rows:
        fail("no rows")
    rows.sort()
    site_width = rows[0][4]
    row_height = sizes["sky130_fd_sc_hd__inv_1"][1]

    # A place under a routed met1 wire is taken only where no other room is within reach. The flops
    # carry met1 of their own, every pin is reached from met1, and the router then rips up and
    # reroutes the neighbours.
    segment = re.compile(r"met1 \( (\d+) (\d+) \) \( (\S+) (\S+) \)")

    def wire_box(match):
        x1, y1 = int(match.group(1)), int(match.group(2))
        x2 = x1 if match.group(3) == "*" else int(match.group(3))
        y2 = y1 if match.group(4) == "*" else int(match.group(4))
        return (min(x1, x2) / scale - 0.07, min(y1, y2) / scale - 0.07, max(x1, x2) / scale + 0.07, max(y1, y2) / scale + 0.07)

    wires = [wire_box(match) for match in segment.finditer(section(text, "NETS"))]

    regions = {}
    for match in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(text, "REGIONS")):
        regions[match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    for name in ["lane_tile%d" % lane for lane in range(4)] + ["register_port", "capture_south", "capture_north"]:
        if name not in regions:
            fail("no region %s" % name)

    # keep-outs: every SRAM with its halo, the middle of the capture channel, the capture regions
    keep_out = []
    for name, master, box, kind in cells:
        if kind == "macro":
            keep_out.append((box[0] - soft_halo, box[1] - soft_halo, box[2] + soft_halo, box[3] + soft_halo))
    south, north = regions["capture_south"], regions["capture_north"]
    channel = (south[0], south[3], south[2], north[1])
    keep_out.append((channel[0] + SIDE_STRIP, channel[1], channel[2] - SIDE_STRIP, channel[3]))
    keep_out += [south, north]

    # room in each row: everything but fill, with the tie cell's padding of one site
    taken = collections.defaultdict(list)
    for name, master, box, kind in cells:
        if kind == "fill":
            continue
        pad = site_width if master == TIE else 0.0
        first = int(round((box[1] - rows[0][0]) / row_height))
        last = int(round((box[3] - rows[0][0]) / row_height))
        for index in range(first, max(last, first + 1)):
            taken[index].append((box[0] - pad, box[2] + pad))
    row_segments = collections.defaultdict(list)
    for y, x_min, x_max, orient, step in rows:
        row_segments[int(round((y - rows[0][0]) / row_height))].append((x_min, x_max, y, orient))

    logic = [cell for cell in cells if cell[3] == "logic"]
    points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, master, box, kind in logic]

    def region_of(box):
        for name, region in regions.items():
            if inside(box, region):
                return name
        return None

    def allowed(box, home, within=None):
        if within is not None and not inside(box, within):
            return False
        if any(overlaps(box, zone) for zone in keep_out):
            return False
        for name, region in regions.items():
            if name == home:
                if not inside(box, region):
                    return False
            elif overlaps(box, region):
                return False
        return True

    # what blocks each row (cells, met1 wires over its inside, keep-outs), and the same without the wires
    blocked = collections.defaultdict(list)
    occupied = collections.defaultdict(list)
    wire_spans = collections.defaultdict(list)
    for index, spans in taken.items():
        blocked[index].extend(spans)
        occupied[index].extend(spans)
    for wire in wires:
        first = int((wire[1] - rows[0][0]) // row_height)
        last = int((wire[3] - rows[0][0]) // row_height)
        for index in range(first, last + 1):
            bottom = rows[0][0] + index * row_height
            if wire[3] > bottom + 0.48 and wire[1] < bottom + row_height - 0.48:
                blocked[index].append((wire[0], wire[2]))
                wire_spans[index].append((wire[0], wire[2]))
    for zone in keep_out:
        for index in range(int((zone[1] - rows[0][0]) // row_height), int((zone[3] - rows[0][0]) // row_height) + 1):
            blocked[index].append((zone[0], zone[2]))
            occupied[index].append((zone[0], zone[2]))

    def crossings(placed):
        return sum(1 for name, master, box, span, orient in placed
                   if any(start < box[2] and box[0] < end for start, end in wire_spans[span[0]]))

    # nets with met1 over the inside of any of the boxes, the rails apart
    def crossed_nets(boxes):
        insides = [(box[0], box[1] + 0.48, box[2], box[3] - 0.48) for box in boxes]
        reach = (min(b[0] for b in insides), min(b[1] for b in insides), max(b[2] for b in insides), max(b[3] for b in insides))
        names = set()
        for match in re.finditer(r"\n\s*- (\S+)([^;]*);", section(text, "NETS")):
            for wire in segment.finditer(match.group(2)):
                wire = wire_box(wire)
                if overlaps(wire, reach) and any(overlaps(wire, box) for box in insides):
                    names.add(match.group(1))
                    break
        return names

    def release(placed):
        for index, start, end in [entry[3] for entry in placed]:
            blocked[index].remove((start, end))
            occupied[index].remove((start, end))

    def open_stretches(index, x_min, x_max, rooms):
        stretches = []
        x = x_min
        for start, end in sorted(rooms[index]):
            if end <= x:
                continue
            if start >= x_max:
                break
            if start > x:
                stretches.append((x, start))
            x = max(x, end)
        if x < x_max:
            stretches.append((x, x_max))
        return stretches

    def place_cell(master, target_x, target_y, home, pad, within, rooms):
        width = sizes[master][0]
        centre_row = int(round((target_y - rows[0][0] - row_height / 2) / row_height))
        best = None
        for step in range(0, ROW_SEARCH + 1):
            for index in {centre_row - step, centre_row + step}:
                for x_min, x_max, y, orient in row_segments.get(index, []):
                    for start, end in open_stretches(index, x_min, x_max, rooms):
                        low = start + pad
                        high = end - pad - width
                        if high < low - 1e-6:
                            continue
                        x = min(max(target_x - width / 2, low), high)
                        site = math.ceil((x - x_min) / site_width - 1e-6)
                        x = x_min + site * site_width
                        if x > high + 1e-6:
                            continue
                        box = (x, y, x + width, y + row_height)
                        cost = abs(x + width / 2 - target_x) + abs(y + row_height / 2 - target_y)
                        if best is not None and cost >= best[0]:
                            continue
                        if not allowed(box, home, within):
                            continue
                        best = (cost, index, box, orient)
            if best is not None and best[0] < step * row_height:
                break
        return best

    def place_cluster(number, target, home, within, rooms):
        placed = []
        for master, count in [(TIE, 1)] + MIX:
            for copy in range(count):
                pad = site_width if master == TIE else 0.0
                best = place_cell(master, target[0], target[1], home, pad, within, rooms)
                if best is None:
                    release(placed)
                    return None
                cost, index, box, orient = best
                short = master.replace("sky130_fd_sc_hd__", "")
                name = "spare_c%02d_tie" % number if master == TIE else "spare_c%02d_%s_%d" % (number, short, copy)
                span = (box[0] - pad, box[2] + pad)
                blocked[index].append(span)
                occupied[index].append(span)
                placed.append((name, master, box, (index,) + span, orient))
        return placed

    def centre(placed):
        boxes = [entry[2] for entry in placed]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # points within reach, binned
    bins = collections.defaultdict(list)
    for number, (x, y) in enumerate(points):
        bins[(int(x // 50), int(y // 50))].append(number)

    def reached(x, y, reach):
        found = set()
        for bin_x in range(int((x - reach) // 50), int((x + reach) // 50) + 1):
            for bin_y in range(int((y - reach) // 50), int((y + reach) // 50) + 1):
                for number in bins.get((bin_x, bin_y), ()):
                    px, py = points[number]
                    if abs(px - x) + abs(py - y) <= reach:
                        found.add(number)
        return found

    clusters = []

    def add(target, home, spread=MAX_SPREAD, within=None, stage=None, rooms=blocked):
        placed = place_cluster(len(clusters), target, home, within, rooms)
        if placed is None:
            return False
        boxes = [entry[2] for entry in placed]
        if max(max(b[2] for b in boxes) - min(b[0] for b in boxes), max(b[3] for b in boxes) - min(b[1] for b in boxes)) > spread:
            release(placed)
            return False
        clusters.append((target, home, placed, stage))
        return True

    # Where routed met1 leaves no room, the cluster goes under the wires. The router then reroutes
    # the nets that cross it, which the report counts.
    def settle(targets, home, within=None, stage=None):
        if any(add(target, home, MAX_SPREAD, within, stage) for target in targets):
            return True
        print("plan: no room off routed met1 for the cluster of %s" % (home if stage is None else "stage %d's column" % stage))
        return any(add(target, home, MAX_SPREAD, within, stage, occupied) for target in targets)

    # one cluster in each lane tile and in the register port, as near the region's centre as there is room
    for home in ["lane_tile%d" % lane for lane in range(4)] + ["register_port"]:
        region = regions[home]
        centre_x, centre_y = (region[0] + region[2]) / 2, (region[1] + region[3]) / 2
        targets = [(centre_x + dx, centre_y + dy) for dx in range(-100, 101, 10) for dy in range(-80, 81, 10)]
        targets.sort(key=lambda target: abs(target[0] - centre_x) + abs(target[1] - centre_y))
        if not settle(targets, home):
            fail("no room for a cluster in %s" % home)

    # one cluster in the logic channel of each named stage column, never pruned
    for stage, channel in channels.items():
        centre_x, centre_y = (channel[0] + channel[2]) / 2, (channel[1] + channel[3]) / 2
        half_x, half_y = int((channel[2] - channel[0]) / 2), int((channel[3] - channel[1]) / 2)
        targets = [(centre_x + dx, centre_y + dy)
                   for dx in range(-half_x, half_x + 1, 10) for dy in range(-half_y, half_y + 1, 10)]
        targets.sort(key=lambda target: abs(target[0] - centre_x) + abs(target[1] - centre_y))
        if not settle(targets, region_of(channel), channel, stage):
            fail("no room for a cluster in the channel of stage %d's column" % stage)

    # the rest by greedy cover of the logic cells
    left = set(range(len(points)))
    for target, home, placed, stage in clusters:
        left -= reached(*centre(placed), PLAN_REACH)
    core = (rows[0][1], min(r[0] for r in rows), max(r[2] for r in rows), max(r[0] for r in rows) + row_height)
    candidates = []
    y = core[1] + CANDIDATE_STEP
    while y < core[3]:
        x = core[0] + CANDIDATE_STEP
        while x < core[2]:
            probe = (x - 5, y - 5, x + 5, y + 5)
            home = region_of(probe)
            if home in (None, "register_port") or (home or "").startswith("lane_tile"):
                if allowed(probe, home):
                    candidates.append((x, y))
            x += CANDIDATE_STEP
        y += CANDIDATE_STEP
    # lazy greedy: a candidate's count only falls as cells are reached
    def cover(left, spread, rooms=blocked):
        queue = [(-len(reached(*candidate, PLAN_REACH) & left), candidate) for candidate in candidates]
        queue = [entry for entry in queue if entry[0] < 0]
        heapq.heapify(queue)
        while left and queue:
            count, candidate = heapq.heappop(queue)
            fresh = len(reached(*candidate, PLAN_REACH) & left)
            if fresh == 0:
                continue
            if queue and fresh < -queue[0][0]:
                heapq.heappush(queue, (-fresh, candidate))
                continue
            home = region_of((candidate[0] - 5, candidate[1] - 5, candidate[0] + 5, candidate[1] + 5))
            if add(candidate, home, spread, rooms=rooms):
                left -= reached(*candidate, PLAN_REACH)

    def uncovered():
        centres = [centre(placed) for target, home, placed, stage in clusters]
        return {number for number, (x, y) in enumerate(points)
                if min(abs(x - cx) + abs(y - cy) for cx, cy in centres) > REACH}

    cover(left, MAX_SPREAD)

    # Where the logic is dense, no compact room may lie within reach. Such cells get a looser cluster.
    left = uncovered()
    if left:
        print("plan: %d logic cells beyond %.0f um of a compact cluster" % (len(left), REACH))
        cover(left, LOOSE_SPREAD)

    left = uncovered()
    if left:
        print("plan: %d logic cells beyond %.0f um of a cluster off routed met1" % (len(left), REACH))
        cover(left, LOOSE_SPREAD, occupied)

    # clusters that others cover, the last placed first, keeping one in each required region
    required = ["lane_tile%d" % lane for lane in range(4)] + ["register_port"]
    for number in range(len(clusters) - 1, -1, -1):
        home = clusters[number][1]
        if clusters[number][3] is not None:
            continue
        if home in required and sum(1 for other in clusters if other[1] == home) == 1:
            continue
        others = [centre(entry[2]) for index, entry in enumerate(clusters) if index != number]
        if all(min(abs(x - cx) + abs(y - cy) for cx, cy in others) <= REACH for x, y in points):
            release(clusters[number][2])
            del clusters[number]

    # distances with the clusters as placed
    centres = [centre(placed) for target, home, placed, stage in clusters]
    worst = 0.0
    for x, y in points:
        worst = max(worst, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))

    if worst > REACH:
        far = [(x, y) for x, y in points if min(abs(x - cx) + abs(y - cy) for cx, cy in centres) > REACH]
        fail("%d logic cells lie over %.0f um from the nearest cluster, up to %.1f um, such as %s" % (len(far), REACH, worst, far[:5]))

    with open(out_path, "w") as out:
        out.write("# generated by eco/spare_cells/plan.py from %s; cell origins in um\n" % def_path)
        out.write("instance\tcell\tx_um\ty_um\torient\tcluster\tregion\n")
        for number, (target, home, placed, stage) in enumerate(clusters):
            for name, master, box, span, orient in placed:
                name = re.sub(r"^spare_c\d+_", "spare_c%02d_" % number, name)
                out.write("%s\t%s\t%.3f\t%.3f\t%s\tc%02d\t%s\n" % (name, master, box[0], box[1], orient, number, home or "none"))

    # counts for the specification
    report = []
    kinds = collections.Counter(cell[3] for cell in cells)
    report.append("cells by kind: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    uses = collections.Counter(master.replace("sky130_fd_sc_hd__", "") for name, master, box, kind in logic)
    report.append("logic cells by function and drive (first 40):")
    for master, count in uses.most_common(40):
        report.append("  %-12s %6d" % (master, count))
    spares = sum(count for master, count in MIX) * len(clusters)
    report.append("clusters %d, spares %d, tie cells %d, share of logic %.2f%%, of all but fill and taps %.2f%%" % (
        len(clusters), spares, len(clusters), 100.0 * spares / len(logic),
        100.0 * spares / sum(count for kind, count in kinds.items() if kind not in ("fill", "tap", "macro"))))
    report.append("largest distance from a logic cell to a cluster centre %.1f um" % worst)
    for number, (target, home, placed, stage) in enumerate(clusters):
        if stage is not None:
            channel = channels[stage]
            x, y = centre(placed)
            report.append("stage %d column: channel x %.1f to %.1f um, y %.1f to %.1f um, cluster c%02d at %.1f %.1f" % (
                stage, channel[0], channel[2], channel[1], channel[3], number, x, y))
    under = [number for number, entry in enumerate(clusters) if crossings(entry[2])]
    if under:
        report.append("clusters under routed met1: %s, %d cells under the met1 of %d nets" % (
            " ".join("c%02d" % number for number in under), sum(crossings(clusters[number][2]) for number in under),
            len(crossed_nets([entry[2] for number in under for entry in clusters[number][2]]))))
    report.append("density of logic cells, 200 um bins, north at the top:")
    grid = collections.Counter((int(x // 200), int(y // 200)) for x, y in points)
    columns = int(core[2] // 200) + 1
    for row in range(int(core[3] // 200), -1, -1):
        report.append("  %5d " % (row * 200) + " ".join("%5d" % grid.get((column, row), 0) for column in range(columns)))
    report.append("clusters:")
    for number, (target, home, placed, stage) in enumerate(clusters):
        x, y = centre(placed)
        duty = "" if stage is None else ", stage %d column" % stage
        report.append("  c%02d %7.1f %7.1f %s%s" % (number, x, y, home or "none", duty))
    text_report = "\n".join(report)
    print(text_report)
    open(report_path, "w").write(text_report + "\n")


if __name__ == "__main__":
    main()
