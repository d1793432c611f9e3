#!/usr/bin/env python3
"""Compares two abstracts of the block: outline and pins must be equal, obstructions are listed.

usage: lef_compare.py BEFORE.lef AFTER.lef REPORT.txt
"""
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"]
PIN_FIELDS = ["DIRECTION", "USE", "SHAPE"]
UNIT_NAMES = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_IGNORED = {"SITE", "PROPERTY", "EEQ", "LEQ", "DENSITY", "FIXEDMASK"}
PIN_IGNORED = {"TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
GEOMETRY = {"RECT", "POLYGON", "PATH", "VIA", "WIDTH", "LAYER"}


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = {}
        self.pins = {}
        self.obstructions = Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.antenna = []
        self.ports = []


def decimal(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise LefError(f"can't read the number '{token}' in {where}")


# a shape as (layer, kind, values), a rectangle's corners in order
def geometry(words, layer, where):
    kind = words[0]
    if layer is None:
        raise LefError(f"{kind} before any LAYER in {where}")
    values = words[1:]
    if kind in ("RECT", "POLYGON", "PATH") and values[:1] == ["MASK"] and len(values) > 2:
        kind, values = " ".join([kind] + values[:2]), values[2:]
    if kind.startswith("RECT"):
        if len(values) != 4:
            raise LefError(f"can't read the rectangle in {where}")
        x1, y1, x2, y2 = (decimal(value, where) for value in values)
        values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    elif kind.split()[0] in ("POLYGON", "PATH", "WIDTH"):
        values = tuple(decimal(value, where) for value in values)
    else:
        values = tuple(values)
    return (layer, kind, values)


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"can't read {path}: {error}")

    macros = []
    context = "library"
    macro = pin = port = layer = None
    ended = False
    for line_number, line in enumerate(lines, 1):
        where = f"line {line_number} of {path}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if ended:
            raise LefError(f"can't read '{line.strip()}' after END LIBRARY in {where}")
        keyword = words[0]
        statement = words[-1] == ";"
        body = words[:-1] if statement else words

        if context == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and statement:
                continue
            if words == ["UNITS"]:
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros.append(macro)
                context = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise LefError(f"can't read '{line.strip()}' in {where}")

        elif context == "units":
            if words == ["END", "UNITS"]:
                context = "library"
            elif keyword not in UNIT_NAMES or not statement:
                raise LefError(f"can't read '{line.strip()}' in {where}")

        elif context == "macro":
            if keyword in OUTLINE and statement:
                if keyword in macro.outline:
                    raise LefError(f"a second {keyword} in {where}")
                macro.outline[keyword] = tuple(decimal(word, where) if word[0].isdigit() or word[0] in "-." else word
                                               for word in body[1:])
            elif keyword in MACRO_IGNORED and statement:
                continue
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    raise LefError(f"pin {words[1]} a second time in {where}")
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                context = "pin"
            elif words == ["OBS"]:
                layer = None
                context = "obs"
            elif words == ["END", macro.name]:
                context = "library"
            else:
                raise LefError(f"can't read '{line.strip()}' in MACRO {macro.name}, {where}")

        elif context == "pin":
            if keyword in PIN_FIELDS and statement and len(body) == 2:
                pin.fields[keyword] = body[1]
            elif keyword.startswith("ANTENNA") and statement:
                pin.antenna.append(" ".join(body))
            elif keyword in PIN_IGNORED and statement:
                continue
            elif words == ["PORT"]:
                port = []
                pin.ports.append(port)
                layer = None
                context = "port"
            elif words == ["END", pin.name]:
                context = "macro"
            else:
                raise LefError(f"can't read '{line.strip()}' in PIN {pin.name}, {where}")

        elif context in ("port", "obs"):
            if words == ["END"]:
                if context == "port":
                    port.sort()
                context = "pin" if context == "port" else "macro"
            elif context == "port" and keyword == "CLASS" and statement:
                port.append(("", "CLASS", tuple(body[1:])))
            elif keyword in GEOMETRY and statement and len(body) >= 2:
                if keyword == "LAYER":
                    layer = " ".join(body[1:])
                    continue
                shape = geometry(body, layer, where)
                if context == "port":
                    port.append(shape)
                else:
                    macro.obstructions[shape] += 1
            else:
                raise LefError(f"can't read '{line.strip()}' in {context.upper()}, {where}")

    if context != "library":
        raise LefError(f"{path} ends inside {context.upper()}")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, the block's abstract has one")
    if not macros[0].pins:
        raise LefError(f"MACRO {macros[0].name} in {path} has no PIN")
    return macros[0]


def text(values):
    return " ".join(str(value) for value in values) if values is not None else "none"


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {text(values)}".strip()


def compare_pins(before, after, lines):
    faults = 0
    for name in sorted(set(before.pins) | set(after.pins)):
        if name not in after.pins:
            lines.append(f"pin {name}: missing from the second abstract")
            faults += 1
            continue
        if name not in before.pins:
            lines.append(f"pin {name}: added in the second abstract")
            faults += 1
            continue
        old, new = before.pins[name], after.pins[name]
        differences = []
        for field in PIN_FIELDS:
            if old.fields.get(field) != new.fields.get(field):
                differences.append(f"pin {name}: {field} {old.fields.get(field, 'none')} before, "
                                   f"{new.fields.get(field, 'none')} after")
        old_ports = Counter(tuple(port) for port in old.ports)
        new_ports = Counter(tuple(port) for port in new.ports)
        if old_ports != new_ports:
            differences.append(f"pin {name}: port shapes differ")
            old_shapes = Counter(shape for port in old.ports for shape in port)
            new_shapes = Counter(shape for port in new.ports for shape in port)
            for label, shapes in (("before only", old_shapes - new_shapes), ("after only", new_shapes - old_shapes)):
                listed = sorted(shapes.elements())
                differences += [f"  {label}: {shape_text(shape)}" for shape in listed[:3]]
                if len(listed) > 3:
                    differences.append(f"  {label}: {len(listed) - 3} more")
            if old_shapes == new_shapes:
                differences.append(f"  the same shapes in {len(old.ports)} ports before and {len(new.ports)} after")
        if differences:
            lines += differences
            faults += 1
    return faults


def compare(before_path, after_path):
    before, after = read_lef(before_path), read_lef(after_path)
    lines = [f"abstracts of {before_path} (before) and {after_path} (after)", ""]

    # outline
    outline_faults = 0
    if before.name != after.name:
        lines.append(f"MACRO {before.name} before, {after.name} after")
        outline_faults += 1
    for field in OUTLINE:
        old, new = before.outline.get(field), after.outline.get(field)
        if old != new:
            lines.append(f"{field}: {text(old)} before, {text(new)} after")
            outline_faults += 1
    if not outline_faults:
        lines.append(f"outline: MACRO {before.name}, " + ", ".join(
            f"{field} {text(before.outline.get(field))}" for field in OUTLINE))

    # pins
    pin_faults = compare_pins(before, after, lines)
    if not pin_faults:
        lines.append(f"pins: {len(before.pins)} in both, direction, use and port shapes equal")
    antenna = sum(1 for name, pin in before.pins.items()
                  if name in after.pins and pin.antenna != after.pins[name].antenna)
    lines.append(f"antenna figures: {antenna} of {len(before.pins)} pins differ, not compared")

    # obstructions
    lines += ["", "obstructions", f"{'layer':<12} {'before':>8} {'after':>8} {'added':>8} {'removed':>8}"]
    layers = sorted({shape[0] for shape in before.obstructions} | {shape[0] for shape in after.obstructions})
    added = after.obstructions - before.obstructions
    removed = before.obstructions - after.obstructions
    for layer in layers:
        def count(shapes):
            return sum(count for shape, count in shapes.items() if shape[0] == layer)
        lines.append(f"{layer:<12} {count(before.obstructions):>8} {count(after.obstructions):>8} "
                     f"{count(added):>8} {count(removed):>8}")
    if not layers:
        lines.append("none in either")
    lines.append("")

    faults = outline_faults + pin_faults
    obstructions = f"obstructions {sum(added.values())} added, {sum(removed.values())} removed"
    if faults:
        lines.append(f"lef compare: FAIL, {outline_faults} outline and {pin_faults} pin differences; {obstructions}")
    else:
        lines.append(f"lef compare: PASS, outline and {len(before.pins)} pins equal; {obstructions}")
    return lines, faults == 0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_path, after_path, report_path = sys.argv[1:]
    try:
        lines, passed = compare(before_path, after_path)
    except LefError as error:
        lines, passed = [f"lef compare: FAIL, {error}"], False
    try:
        with open(report_path, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        lines[-1] = f"lef compare: FAIL, can't write {report_path}: {error}"
        passed = False
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
