#!/usr/bin/env python3
import argparse
import os
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$")
SCALED_ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")]+)("?\s*\)\s*\{.*)$')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")


def block_derates(sdc_path):
    factors = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = DERATE.match(line)
            if match:
                key = (match.group(1), match.group(2))
                if key in factors and factors[key] != float(match.group(3)):
                    raise SystemExit(f"view split: {sdc_path} sets {key} twice, differently")
                factors[key] = float(match.group(3))
    derates = {}
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise SystemExit(f"view split: {sdc_path} has no block-wide {side} cell and net derate")
        if cell != net:
            raise SystemExit(f"view split: {side} cell and net derates differ ({cell}, {net}), one factor can't stand for both")
        derates[side] = cell
    return derates


def scale_values(line, factor):
    return QUOTED.sub(lambda text: '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.5f}",
                                                    text.group(1)) + '"', line)


def read_clocks(path):
    clocks = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"view split: can't read the clock line '{line.rstrip()}' in {path}")
            clocks.append(f"{fields[0]} {float(fields[1]):.2f} ns")
    if not clocks:
        raise SystemExit(f"view split: {path} names no clocks")
    return clocks


def header(args, side, factor, clocks):
    use = "-max, for setup" if side == "late" else "-min, for hold"
    other = "early" if side == "late" else "late"
    return [
        "  /* Clock periods of the mode's constraints: %s. */\n" % ", ".join(sorted(clocks)),
        "  /* Timing view of block iqi in mode %s at %s, %s side: read it with read_liberty %s,\n" % (args.mode, args.corner, side, use),
        "     beside the %s view. Parasitics: %s, extracted from the final layout with the kit's\n" % (other, args.parasitics),
        "     rules and via resistances. Arcs: setup and hold at the inputs, clock tree paths, minimum\n",
        "     period and pulse width at the clock pins, and clock-to-output delays times the %s\n" % side,
        "     derate of the block's constraints (%.2f). Figures of paths through the SRAMs rest on\n" % factor,
        "     their typical-only view, with the constraints' wider derate, and are estimates. */\n",
    ]


def scale_delays(group, factor):
    scaled = []
    table_depth = 0
    in_table = False
    in_values = False
    for line in group:
        if not in_table and DELAY_TABLE.match(line):
            in_table = True
        if in_table:
            if "values" in line:
                in_values = True
            if in_values:
                line = scale_values(line, factor)
                in_values = ");" not in line
            table_depth += line.count("{") - line.count("}")
            in_table = table_depth > 0
        scaled.append(line)
    return scaled


# The model writer carries the constraints' derates into the setup, hold and clock tree arcs, but
# writes each clock-to-output arc with nominal delays, which a top reads for setup and hold alike.
# Each view takes those delays times one side's derate, as flat timing derates every cell and net
# of such a path. The writer's notes at library level no longer hold and give way to a header.
def split(view_path, factor, name_suffix, comment):
    with open(view_path) as view:
        lines = view.readlines()
    out = []
    depth = 0
    group = None
    group_depth = 0
    scaled_arcs = 0
    named = False
    for line in lines:
        stripped = line.strip()
        if depth == 1 and group is None and stripped.startswith("/*") and stripped.endswith("*/"):
            continue
        if group is None and TIMING.match(line):
            group = []
            group_depth = depth
        (out if group is None else group).append(line)
        depth += line.count("{") - line.count("}")
        match = None if named else LIBRARY.match(line)
        if match:
            out[-1] = f"{match.group(1)}{match.group(2)}_{name_suffix}{match.group(3)}\n"
            out.extend(comment)
            named = True
        if group is not None and depth == group_depth:
            kinds = [found.group(1) for found in map(TIMING_TYPE.match, group) if found]
            if (kinds or ["combinational"])[0] in SCALED_ARCS:
                group = scale_delays(group, factor)
                scaled_arcs += 1
            out.extend(group)
            group = None
    if depth != 0:
        raise SystemExit(f"view split: {view_path} has unbalanced braces")
    if not named:
        raise SystemExit(f"view split: {view_path} has no library group")
    if scaled_arcs == 0:
        raise SystemExit(f"view split: {view_path} has no clock-to-output or through arcs")
    return out, scaled_arcs


def main():
    parser = argparse.ArgumentParser(description="late and early timing views of one corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("view")
    parser.add_argument("sdc")
    parser.add_argument("late")
    parser.add_argument("early")
    args = parser.parse_args()
    derates = block_derates(args.sdc)
    clocks = read_clocks(args.clocks)
    for side, path in (("late", args.late), ("early", args.early)):
        lines, arcs = split(args.view, derates[side], side, header(args, side, derates[side], clocks))
        with open(path + ".new", "w") as out:
            out.writelines(lines)
        os.replace(path + ".new", path)
        print(f"view split: {path}: {arcs} clock-to-output arcs times {derates[side]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
