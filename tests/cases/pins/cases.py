#!/usr/bin/env python3
"""usage: cases.py FOLDER"""

import os
import sys

# name, use, direction, place and shapes relative to it, in database units
PINS = [
    ("VGND", "GROUND", "INOUT", (50000, 10000), [("met5", -40000, -800, 40000, 800),
                                                 ("met5", -40000, 19200, 40000, 20800),
                                                 ("met5", -40000, 39200, 40000, 40800),
                                                 ("met5", -40000, 59200, 40000, 60800)]),
    ("VPWR", "POWER", "INOUT", (50000, 20000), [("met5", -40000, -800, 40000, 800),
                                                ("met5", -40000, 19200, 40000, 20800)]),
    ("clk", "SIGNAL", "INPUT", (30130, 245), [("met2", -70, -245, 70, 245)]),
    ("data[0]", "SIGNAL", "INPUT", (150, 40120), [("met3", -150, -150, 150, 150)]),
    ("data[1]", "SIGNAL", "INPUT", (150, 42840), [("met3", -150, -150, 150, 150)]),
    ("result", "SIGNAL", "OUTPUT", (70150, 79755), [("met2", -70, -245, 70, 245)]),
]

HEADER = "pin\tuse\tlayer\tx_min\ty_min\tx_max\ty_max\tstatus\n"


def pin_text(name, use, direction, place, shapes, extra=""):
    special = " + SPECIAL" if use != "SIGNAL" else ""
    lines = [f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}", "      + PORT"]
    lines += [f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in shapes]
    if extra:
        lines.append(extra)
    lines.append(f"        + FIXED ( {place[0]} {place[1]} ) N ;")
    return "\n".join(lines) + "\n"


def def_text(pins, count=None, section=True):
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN block ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 80000 ) ;\n")
    if section:
        text += f"PINS {len(pins) if count is None else count} ;\n" + "".join(pins) + "END PINS\n"
    return text + "END DESIGN\n"


def table_text(pins):
    rows = []
    for name, use, _, (x, y), shapes in pins:
        for layer, x1, y1, x2, y2 in shapes:
            rows.append(f"{name}\t{use}\t{layer}\t{x + x1}\t{y + y1}\t{x + x2}\t{y + y2}\tFIXED\n")
    return "# pin table of the cases' block; database units\n" + HEADER + "".join(sorted(rows))


def replaced(name, **changes):
    pins = []
    for pin in PINS:
        if pin[0] == name:
            pin = tuple(changes.get(field, value) for field, value in zip(("name", "use", "direction", "place", "shapes"), pin))
        pins.append(pin)
    return pins


def main():
    folder = sys.argv[1]
    good = [pin_text(*pin) for pin in PINS]

    def write(name, text):
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)

    write("good.def", def_text(good))
    table = table_text(PINS)
    write("good.tsv", table)

    # layouts against the good table
    write("moved.def", def_text([pin_text(*pin) for pin in replaced("clk", place=(30131, 245))]))
    stripes = [shape if index != 2 else ("met5", -40000, 39201, 40000, 40801)
               for index, shape in enumerate(PINS[0][4])]
    write("stripe.def", def_text([pin_text(*pin) for pin in replaced("VGND", shapes=stripes)]))
    write("missing.def", def_text([text for text in good if "- data[1] " not in text]))
    write("extra.def", def_text(good + [pin_text("spare", "SIGNAL", "INPUT", (150, 45560), [("met3", -150, -150, 150, 150)])]))
    write("layer.def", def_text([pin_text(*pin) for pin in replaced("result", shapes=[("met3", -70, -245, 70, 245)])]))
    write("use.def", def_text([pin_text(*pin) for pin in replaced("VPWR", use="GROUND")]))
    write("no_pins.def", def_text(good, section=False))
    write("count.def", def_text(good, count=len(good) + 1))
    write("polygon.def", def_text(good[:2] + [pin_text(*PINS[2], extra="        + POLYGON met2 ( -70 -245 ) ( -70 600 ) ( 70 600 ) ( 70 -245 )")]
                                  + good[3:]))
    write("mask.def", def_text([good[0].replace("+ LAYER met5 ( -40000 19200 )", "+ LAYER met5 MASK 2 ( -40000 19200 )")] + good[1:]))
    write("turned.def", def_text(good[:2] + [good[2].replace(") N ;", ") S ;")] + good[3:]))

    # tables against the good layout
    lines = table.splitlines(keepends=True)
    write("truncated.tsv", "".join(lines[:-1]) + lines[-1][:len(lines[-1]) // 2])
    write("short.tsv", "".join(lines[:-1]))
    write("header.tsv", table.replace("x_min\ty_min\tx_max\ty_max", "x1\ty1\tx2\ty2"))
    write("header_only.tsv", "".join(lines[:2]))
    write("empty.tsv", "")


if __name__ == "__main__":
    main()
