#!/usr/bin/env python3
"""usage: power_table.py RUN_FOLDER [TABLE] [--config SIGNOFF_TOML]"""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
FIGURES = ["power_mw"] + [f"{name}_power_mw" for name in PARTS + GROUPS]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
TOLERANCE_MW = 1e-6
PHYSICAL = "fill, tap, antenna"
FLOW_ROWS = ("clock trees", "scan", "spares", "port buffers")

# first match wins, on the cell and then on the instance name
ROWS = [
    (r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_", PHYSICAL),
    (r"clkbuf_|clkload|g_stage\[\d+\]\.u_stage\.u_fir_clock_gate\.|u_lane_clock_mux|u_reg_clock_mux", "clock trees"),
    (r"scan_(lockup|enable|out_gate)_", "scan"),
    (r"spare_", "spares"),
    (r"(input|output)\d+$", "port buffers"),
    (r"u_lane(\d+)\.u_buffer\.", "lane {} buffer storage"),
    (r"u_lane(\d+)[._]", "lane {}"),
    (r"u_(lane_reset_sync\d+|core_reset_sync|core_reset_reg_sync|reg_reset_sync)\.", "reset synchronizers"),
    (r"u_deskew\.", "deskew"),
    (r"u_matrix\.", "iq matrix"),
    (r"u_cordic\d+\.", "CORDIC"),
    (r"u_rotator\.", "rotator"),
    (r"u_phase\.", "phase accumulator"),
    (r"u_noise_source\.u_table_(low|high)\.", "noise source tables"),
    (r"u_noise_source\.", "noise source"),
    (r"g_stage\[(\d+)\]\.u_stage\.u_(history|coefficients)\.", "stage {} SRAMs"),
    (r"g_stage\[(\d+)\]\.u_stage\.", "stage {}"),
    (r"u_registers\.", "register block"),
    (r"u_capture_(south|north)\.", "capture stages"),
]
ORDER = ["lane", "deskew", "iq matrix", "CORDIC", "rotator", "phase accumulator", "noise source", "stage",
         "register block", "capture stages", "reset synchronizers", *FLOW_ROWS, PHYSICAL, "other"]


def fail(message):
    sys.exit(f"power table: fail: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


def row_of(text):
    for pattern, label in ROWS:
        if match := re.match(pattern, text):
            return label.format(*match.groups())
    return None


def read_instances(path):
    lines = read(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if missing := [name for name in ("instance", "cell") + COLUMNS if name not in header]:
        fail(f"{path} has no column {', '.join(missing)}")
    where = [header.index(name) for name in ("instance", "cell") + COLUMNS]
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        try:
            name, cell, *watts = [line.split("\t")[index] for index in where]
            watts = [float(value) for value in watts]
        except (IndexError, ValueError):
            name, watts = "", []
        if not name or name in instances or not all(map(math.isfinite, watts)):
            fail(f"{path}:{number}: unparsed row: {line[:120]}")
        # The timer adds in single precision, so a row's parts meet its total only to about 1e-7.
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * sum(map(abs, watts[:3])) + 1e-18:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w: {line[:120]}")
        instances[name] = (cell, watts)
    if not instances:
        fail(f"{path} has no rows")
    return instances


def read_netlist(path):
    loads, drivers, inputs, outputs = collections.defaultdict(list), {}, {}, {}
    for statement in re.sub(r"//.*", "", read(path)).split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(words)[:120]}")
        name = match[2].lstrip("\\")
        inputs[name], outputs[name] = [], []
        pins = re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]*)\s*\)", match[3])
        if len(pins) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", match[3])):
            fail(f"{path}: unparsed pins of {name}")
        for pin, nets in pins:
            for net in filter(None, (net.strip().lstrip("\\") for net in nets.strip("{}").split(","))):
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)
    if not inputs:
        fail(f"{path} has no instances")
    return {"loads": {name: [other for net in nets for other in loads[net]] for name, nets in outputs.items()},
            "drivers": {name: [drivers[net] for net in nets if net in drivers] for name, nets in inputs.items()}}


def locked_macro_mw(given, name):
    try:
        paths = [Path(given)] if given else [path for path in sorted((ROOT / "signoff").glob("*.toml"))
                                             if tomllib.loads(path.read_text()).get("name", path.stem) == name]
        if len(paths) != 1:
            fail(f"{len(paths)} sign-off configurations are named {name}; give one with --config")
        if (named := tomllib.loads(read(paths[0])).get("name", paths[0].stem)) != name:
            fail(f"{paths[0]} is the configuration of {named}, and the run is {name}")
        merged, path = {}, paths[0]
        while path:
            config = tomllib.loads(read(path))
            merged = config.get("power", {}).get("macro_mw", {}) | merged
            path = ROOT / config["include"] if "include" in config else None
        return merged
    except tomllib.TOMLDecodeError as error:
        fail(f"sign-off configuration of {name}: {error}")


# A cell named by synthesis or the flow takes the unit that most of its loads belong to, else most of its
# drivers, and only then a flow row, so that the enable logic of a clock gate stays with its stage.
def attribute(instances, netlist):
    if strange := [name for name in netlist["loads"] if name not in instances]:
        fail(f"the netlist holds {len(strange)} instances that the power file lacks, {strange[0]} first")
    fixed = {name: row_of(cell) or row_of(name) for name, (cell, _) in instances.items()}
    found = {}

    def walk(name, toward, flow=False):
        if (name, toward, flow) not in found:
            found[name, toward, flow] = None
            votes = collections.Counter(fixed[other] or walk(other, toward, flow)
                                        for other in netlist[toward].get(name, []))
            votes = {row: count for row, count in votes.items()
                     if row and row != PHYSICAL and (row in FLOW_ROWS) == flow}
            found[name, toward, flow] = min(votes, key=lambda row: (-votes[row], row)) if votes else None
        return found[name, toward, flow]

    sys.setrecursionlimit(100000)
    return {name: fixed[name] or walk(name, "loads") or walk(name, "drivers") or walk(name, "loads", True)
            or walk(name, "drivers", True) or "other" for name in instances}


def order_key(row):
    first = next(index for index, start in enumerate(ORDER) if row.startswith(start))
    return first, int(re.search(r"\d+|$", row)[0] or -1), row


def table(header, rows):
    widths = [max(len(line[index]) for line in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(text.rjust(width) if index else text.ljust(width) for index, (text, width)
                      in enumerate(zip(line, widths))) for line in rows]
    return [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule, *body, rule, ""]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("run")
    parser.add_argument("table", nargs="?")
    parser.add_argument("--config")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        report = json.loads(read(run / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"{run / 'report.json'}: {error}")
    figures = report.get("figures") or {}
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        fail(f"{run / 'report.json'} has no figure {', '.join(missing)}")
    locked_mw = locked_macro_mw(arguments.config, report.get("name"))
    instances = read_instances(run / "power" / "instances.tsv")
    rows = attribute(instances, read_netlist(run / "layout" / "final.v"))

    # unit rows in mW
    columns = [math.fsum(watts[index] for _, watts in instances.values()) * 1e3 for index in range(4)]
    parts = collections.defaultdict(lambda: [[] for _ in COLUMNS], other=[[] for _ in COLUMNS])
    for name, (_, watts) in instances.items():
        for index, value in enumerate(watts):
            parts[rows[name]][index].append(value)
    units = {row: [math.fsum(values) * 1e3 for values in lists] for row, lists in parts.items()}
    added = [math.fsum(sums[index] for sums in units.values()) for index in range(4)]
    if any(abs(one - two) > 1e-9 for one, two in zip(added, columns)):
        fail(f"the unit rows add up to {added} mW, and the file to {columns} mW")

    # report figures against the file and the locked macro power
    macros = [cell for cell, _ in instances.values() if not cell.startswith("sky130_fd_sc_")]
    if stray := sorted(set(locked_mw) - set(macros)):
        fail(f"power.macro_mw names {', '.join(stray)}, which the power file does not hold")
    views = math.fsum(watts[3] for cell, watts in instances.values() if not cell.startswith("sky130_fd_sc_")) * 1e3
    locked = sum(locked_mw.get(cell, 0.0) for cell in macros)
    power, groups = figures["power_mw"], [figures[f"{group}_power_mw"] for group in GROUPS]
    checks = [(f"{part}_power_mw", columns[index]) for index, part in enumerate(PARTS)]
    checks += [("power_mw", columns[3] + locked), ("macro_power_mw", views + locked), ("power_mw", math.fsum(groups))]
    for name, expected in checks:
        if abs(figures[name] - expected) > TOLERANCE_MW:
            fail(f"{name} is {figures[name]:.6f} mW in report.json, and the power file with power.macro_mw "
                 f"gives {expected:.6f} mW")

    lines = [f"power of {report['name']} in {run}: power/instances.tsv ({len(instances)} instances), report.json", ""]
    shown = zip(("clock", "sequential", "combinational", "macro, views", "macro, locked", "pad", "power_mw") + PARTS,
                groups[:3] + [views, locked, groups[4], power] + [figures[f"{part}_power_mw"] for part in PARTS])
    lines += table(["group", "mW", "%"], [[name, f"{mw:.3f}", f"{100 * mw / power:.1f}"] for name, mw in shown])
    each = " and ".join(f"{macros.count(cell)} x {mw:g} mW for {cell}" for cell, mw in sorted(locked_mw.items()))
    lines += [f"power_mw is the sum of total_w in the file plus the locked macro power ({each}):",
              f"{columns[3]:.6f} + {locked:.3f} = {columns[3] + locked:.6f} mW, and the report gives {power:.6f} mW.",
              f"Internal, switching and leakage power are sums of the file alone and leave the {locked:.3f} mW out.",
              f"macro_power_mw holds it beside the {views:.3f} mW that the macros' views give.", ""]
    digits = (4, 4, 6, 4)
    shown = [[row, str(len(parts[row][0])), *(f"{mw:.{places}f}" for mw, places in zip(units[row], digits)),
              f"{100 * units[row][3] / columns[3]:.1f}"] for row in sorted(units, key=order_key)]
    shown.append(["sum", str(len(instances)), *(f"{mw:.{places}f}" for mw, places in zip(added, digits)), "100.0"])
    lines += table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], shown)
    lines.append("the rows add up to the file's sums: " + ", ".join(f"{mw:.9f}" for mw in columns) + " mW")

    print("\n".join(lines))
    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
