#!/usr/bin/env python3
"""Groups the first look's endpoints (first_look.tcl's table) by path class.

usage: path_classes.py PATHS.tsv OUT.txt ENDPOINTS.txt
Writes, for each scene and class, the endpoints failing and within 0.5 ns, the worst slack and
its path, and lists the worst endpoint of each class for the detailed reports. Fails on a line
it can't read or a path it can't put in a class.
"""
import re
import sys

# (class, pattern on "start -> end"), the first that matches wins
CLASSES = [
    ("lane inputs", r"^lane_(data|ctrl)"),
    ("capture bus", r"capture_(in|out)|u_capture_"),
    ("sample outputs", r"-> sample_"),
    ("register port and read path", r"^reg_|-> reg_|u_registers\.(u_port|read_data|access)"),
    ("resets", r"_rst_n|reset_|ANTENNA_"),
    ("test ports and scan", r"^scan_|-> scan_out|^test_mode|scan_lockup"),
    ("crossings", r"sync_stage1|u_buffer\.storage|held_"),
    ("clock gating", r"/GATE$|clock_gate"),
    ("SRAM output to register", r"u_(history|coefficients)(/| )|_sram|read_data1\["),
    ("matrix multipliers", r"-> u_matrix\.partial_"),
    ("matrix sums and offsets", r"-> u_matrix\."),
    ("rotator multipliers", r"-> u_rotator\.g_sample\[\d\]\.g_product\[\d\]\.partial_"),
    ("rotator sums", r"-> u_rotator\."),
    ("CORDIC", r"-> u_cordic\d"),
    ("phase accumulator", r"-> u_phase\."),
    ("noise source", r"-> u_noise_source\."),
    ("noise cascade", r"-> g_stage\["),
    ("registers", r"-> u_registers\."),
    ("lanes and deskew", r"-> u_(lane\d|deskew)\."),
    ("sample output register", r"-> u_output\.|-> u_sample"),
]


def classify(start, end):
    text = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return None


def main():
    table, out_path, ends_path = sys.argv[1:4]
    rows = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["scene", "kind", "slack", "start", "end"]:
            sys.exit(f"path classes: unexpected header in {table}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"path classes: line {number} of {table} has {len(fields)} fields")
            scene, kind, slack, start, end = fields[:5]
            name = classify(start, end)
            if name is None:
                sys.exit(f"path classes: no class for {start} -> {end} (line {number})")
            rows.setdefault((scene, kind), {}).setdefault(name, []).append((float(slack), start, end))
    if not rows:
        sys.exit(f"path classes: {table} holds no paths")
    worst_ends = []
    with open(out_path, "w") as out:
        for (scene, kind), classes in rows.items():
            out.write(f"{scene} {'setup' if kind == 'max' else 'hold'}\n")
            out.write(f"  {'class':32} {'failing':>7} {'<0.5ns':>7} {'worst':>7}  worst path\n")
            for name, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
                paths.sort()
                failing = sum(1 for p in paths if p[0] < 0)
                near = sum(1 for p in paths if p[0] < 0.5)
                slack, start, end = paths[0]
                out.write(f"  {name:32} {failing:7d} {near:7d} {slack:7.3f}  {start} -> {end}\n")
                worst_ends.append(f"{scene}\t{kind}\t{name}\t{start}\t{end}")
            out.write("\n")
    with open(ends_path, "w") as out:
        out.write("\n".join(worst_ends) + "\n")


if __name__ == "__main__":
    main()
