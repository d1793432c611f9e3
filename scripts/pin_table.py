#!/usr/bin/env python3
"""Pin table of a layout: every pin shape of a DEF, one line a shape.

  pin_table.py write DEF TABLE      writes the table of DEF's pins
  pin_table.py compare DEF TABLE    compares DEF's pins with the table, shape by shape

A line gives the pin, its net use (SIGNAL, POWER, GROUND), layer, the shape's corners in
database units on the die (the DEF's offsets added to the pin's place) and its placement status.
compare prints each pin that is missing, added or drawn differently and ends with a PASS or FAIL
line. It fails on any difference, on a DEF without a PINS section, with a pin line it can't read
or a pin shape the table can't hold (a polygon, a via, a mask or spacing), and on an empty or
unreadable table.
"""
import hashlib
import re
import sys
from collections import Counter

HEADER = ["pin", "use", "layer", "x_min", "y_min", "x_max", "y_max", "status"]
SHAPE = re.compile(r"\+ (?:LAYER|POLYGON|VIA)\b")
RECTANGLE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")


class TableError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"can't read {path}: {error}")


def read_def_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise TableError(f"{path} has no UNITS or PINS section")
    count = int(section.group(1))
    pins = re.split(r"^    - ", section.group(2), flags=re.M)
    if pins[0].strip():
        raise TableError(f"can't read '{pins[0].strip().splitlines()[0]}' in the PINS section of {path}")
    pins = pins[1:]
    if len(pins) != count:
        raise TableError(f"{path} declares {count} pins and holds {len(pins)}")
    rows = []
    for pin in pins:
        head = re.match(r"(\S+) \+ NET \S+", pin)
        if not head or not pin.rstrip().endswith(";"):
            raise TableError(f"can't read the pin '{pin.splitlines()[0]}' in {path}")
        name = head.group(1)
        parts = re.split(r"\+ PORT\b", pin)
        use = re.search(r"\+ USE (\w+)", parts[0])
        use = use.group(1) if use else "SIGNAL"
        for port in parts[1:] or parts:
            shapes = RECTANGLE.findall(port)
            places = PLACE.findall(port)
            if len(places) != 1:
                raise TableError(f"pin {name} in {path} has {len(places)} places in a port")
            # A shape that the table has no column for would otherwise drop out of the comparison unseen.
            if len(shapes) != len(SHAPE.findall(port)):
                raise TableError(f"pin {name} in {path} has a shape other than a plain rectangle")
            if not shapes:
                raise TableError(f"pin {name} in {path} has a port without shapes")
            status, x, y, orient = places[0]
            if orient != "N":
                raise TableError(f"pin {name} in {path} is turned ({orient}), which the table does not hold")
            x, y = int(x), int(y)
            for layer, x1, y1, x2, y2 in shapes:
                rows.append([name, use, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), status])
    if not rows:
        raise TableError(f"{path} has no pin shapes")
    return rows


def read_table(path):
    lines = [line for line in read_text(path).split("\n") if not line.startswith("#")]
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path} has no header or another one")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not all(re.fullmatch(r"-?\d+", value) for value in fields[3:7]):
            raise TableError(f"can't read line {number} of {path}: '{line}'")
        rows.append(fields[:3] + [int(value) for value in fields[3:7]] + fields[7:])
    if not rows:
        raise TableError(f"{path} holds no pins")
    return rows


def shape_text(shape):
    use, layer, x1, y1, x2, y2, status = shape
    return f"{layer} ({x1} {y1}) ({x2} {y2}) {use} {status}"


def compare(def_path, table_path):
    rows = read_def_pins(def_path)
    table = read_table(table_path)

    def by_pin(entries):
        found = {}
        for row in entries:
            found.setdefault(row[0], Counter())[tuple(row[1:])] += 1
        return found

    want, have = by_pin(table), by_pin(rows)
    faults = 0
    for name in sorted(set(want) | set(have)):
        if name not in have:
            print(f"pin table: {name} missing from {def_path}")
        elif name not in want:
            print(f"pin table: {name} in {def_path} is not in the table")
        elif want[name] != have[name]:
            print(f"pin table: {name} differs")
            for label, shapes in (("table only", want[name] - have[name]), ("layout only", have[name] - want[name])):
                listed = sorted(shapes.elements())
                for shape in listed[:3]:
                    print(f"pin table:   {label}: {shape_text(shape)}")
                if len(listed) > 3:
                    print(f"pin table:   {label}: {len(listed) - 3} more")
        else:
            continue
        faults += 1
    if faults:
        return f"FAIL, {faults} of {len(want)} pins differ between {def_path} and {table_path}"
    return f"PASS, {len(want)} pins and {len(rows)} shapes of {def_path} equal {table_path}"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "compare"):
        sys.exit(__doc__)
    action, def_path, table_path = sys.argv[1:]

    if action == "write":
        try:
            rows = read_def_pins(def_path)
        except TableError as error:
            sys.exit(f"pin table: {error}")
        with open(table_path, "w") as out:
            digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()[:8]
            out.write(f"# generated by scripts/pin_table.py from {def_path} (sha256 {digest}...); database units\n")
            out.write("\t".join(HEADER) + "\n")
            for row in sorted(rows, key=lambda r: (r[0], r[2], r[3], r[4])):
                out.write("\t".join(str(value) for value in row) + "\n")
        print(f"pin table: {len(rows)} shapes of {len({r[0] for r in rows})} pins written to {table_path}")
        return

    # the verdict goes to standard output after the differences, so it is always the last line
    try:
        verdict = compare(def_path, table_path)
    except TableError as error:
        verdict = f"FAIL, {error}"
    print(f"pin table: {verdict}")
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
