#!/usr/bin/env python3
"""Writes the late and early timing views of one corner from the view that the model writer made.

usage: view_split.py --mode MODE --corner CORNER --parasitics NAME VIEW.lib MODEL.sdc LATE.lib EARLY.lib

The writer carries the constraints' derates into the setup, hold and clock tree arcs, but writes
each clock-to-output arc with its nominal delays, which a top then reads for setup and hold alike.
The late view takes every delay of those arcs times the late derate and the early view times the
early one, as flat timing derates every cell and net of such a path.  The writer's own notes at
library level are dropped and a header takes their place; everything else is copied unchanged.
"""

import argparse
import os
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$")
SCALED_ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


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
    head, quote, rest = line.partition('"')
    if not quote:
        raise SystemExit(f"view split: unparsed values line: {line.strip()}")
    body, quote, tail = rest.partition('"')
    scaled = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.5f}", body)
    return head + '"' + scaled + '"' + tail


def header(args, side, factor):
    use = "-max, for setup" if side == "late" else "-min, for hold"
    other = "early" if side == "late" else "late"
    return [
        "  /* Timing view of block iqi in mode %s at %s, %s side: read it with read_liberty %s,\n" % (args.mode, args.corner, side, use),
        "     beside the %s view. Parasitics: %s, extracted from the final layout with the kit's\n" % (other, args.parasitics),
        "     rules and via resistances. Arcs: setup and hold at the inputs, clock tree paths, minimum\n",
        "     period and pulse width at the clock pins, and clock-to-output delays times the %s\n" % side,
        "     derate of the block's constraints (%.2f). Figures of paths through the SRAMs rest on\n" % factor,
        "     their typical-only view, with the constraints' wider derate, and are estimates. */\n",
    ]


def split(view_path, factor, name_suffix, comment):
    out = []
    depth = 0
    timing_depth = None
    timing_lines = []
    scaled_arcs = 0
    library_named = False
    with open(view_path) as view:
        lines = view.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not library_named:
            match = re.match(r'^(\s*library\s*\(\s*"?)([^")]+)("?\s*\)\s*\{.*)$', line)
            if match:
                line = f"{match.group(1)}{match.group(2)}_{name_suffix}{match.group(3)}\n"
                library_named = True
                out.append(line)
                out.extend(comment)
                depth += line.count("{") - line.count("}")
                index += 1
                continue
        stripped = line.strip()
        if depth == 1 and timing_depth is None and stripped.startswith("/*") and stripped.endswith("*/"):
            # the writer's own notes on its groups, which the scaling makes untrue
            index += 1
            continue
        if timing_depth is None and re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
            timing_depth = depth
            timing_lines = []
        if timing_depth is not None:
            timing_lines.append(line)
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            kind = None
            for timing_line in timing_lines:
                match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", timing_line)
                if match:
                    kind = match.group(1)
            if kind is None or kind in SCALED_ARCS:
                scaled_arcs += 1
                in_delay = False
                for timing_line in timing_lines:
                    if re.match(r"^\s*(cell_rise|cell_fall)\s*\(", timing_line):
                        in_delay = True
                    elif in_delay and timing_line.strip() == "}":
                        in_delay = False
                    elif in_delay and '"' in timing_line:
                        timing_line = scale_values(timing_line, factor)
                    out.append(timing_line)
            else:
                out.extend(timing_lines)
            timing_depth = None
        index += 1
    if depth != 0:
        raise SystemExit(f"view split: {view_path} has unbalanced braces")
    if not library_named:
        raise SystemExit(f"view split: {view_path} has no library group")
    if scaled_arcs == 0:
        raise SystemExit(f"view split: {view_path} has no clock-to-output or through arcs")
    return out, scaled_arcs


def main():
    parser = argparse.ArgumentParser(description="late and early timing views of one corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("view")
    parser.add_argument("sdc")
    parser.add_argument("late")
    parser.add_argument("early")
    args = parser.parse_args()
    derates = block_derates(args.sdc)
    for side, path in (("late", args.late), ("early", args.early)):
        lines, arcs = split(args.view, derates[side], side, header(args, side, derates[side]))
        with open(path + ".new", "w") as out:
            out.writelines(lines)
        os.replace(path + ".new", path)
        print(f"view split: {path}: {arcs} clock-to-output arcs times {derates[side]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
