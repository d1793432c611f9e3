#!/usr/bin/env python3
"""usage: make_fixture.py FOLDER"""

import os
import sys

import klayout.db as db

TOP = "iqi"
DBU = 0.001

# gds layer and datatype
NWELL = (64, 20)
DIFF = (65, 20)
POLY = (66, 20)
LICON1 = (66, 44)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
MET1_PIN = (68, 16)
MET1_LABEL = (68, 5)
VIA = (68, 44)
MET2 = (69, 20)
VIA4 = (71, 44)
MET5 = (72, 20)
BOUNDARY = (235, 4)

# a small inverter-like cell in um, placed on a few rows
CELL_SHAPES = [
    (NWELL, (-0.19, 1.305, 1.57, 2.91)),
    (DIFF, (0.135, 0.235, 1.245, 1.0)),
    (DIFF, (0.135, 1.63, 1.245, 2.485)),
    (POLY, (0.52, 0.105, 0.85, 2.615)),
    (LICON1, (0.175, 0.425, 0.345, 0.595)),
    (LICON1, (0.175, 1.985, 0.345, 2.155)),
    (LI1, (0.085, 0.255, 0.43, 2.465)),
    (MCON, (0.145, 2.635, 0.315, 2.805)),
    (MET1, (0.0, 2.48, 1.38, 2.96)),
    (MET1, (0.0, -0.24, 1.38, 0.24)),
]
CELL_WIDTH = 1.38
ROW_HEIGHT = 2.72
ROWS = 4
COLUMNS = 12
ORIGIN = (10.0, 10.0)

ROUTES = [
    (MET1, (12.0, 13.5, 30.0, 13.8)),
    (MET1, (12.0, 19.0, 30.0, 19.3)),
    (VIA, (29.0, 13.5, 29.15, 13.65)),
    (MET2, (28.9, 13.4, 29.25, 25.0)),
    (VIA4, (40.0, 40.0, 40.8, 40.8)),
    (MET5, (38.0, 38.0, 60.0, 41.2)),
    (MET1_PIN, (0.0, 20.0, 0.5, 20.5)),
]
DIE = (0.0, 0.0, 70.0, 50.0)


def box(values):
    return db.DBox(*values)


def build(variant):
    layout = db.Layout()
    layout.dbu = DBU
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(*key)
        return layers[key]

    # standard cell
    cell = layout.create_cell("sky130_fd_sc_hd__inv_1")
    for key, values in CELL_SHAPES:
        cell.shapes(layer(key)).insert(box(values))
    cell.shapes(layer(LI1_LABEL)).insert(db.DText("Y", db.DTrans(0.25, 1.4)))

    # placement, odd rows mirrored
    top = layout.create_cell(TOP)
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = ORIGIN[0] + column * CELL_WIDTH
            y = ORIGIN[1] + row * ROW_HEIGHT
            if variant == "moved_cell" and (row, column) == (2, 5):
                x, y = 50.0, 25.0
            if row % 2:
                transform = db.DTrans(db.DTrans.M0, x, y + ROW_HEIGHT)
            else:
                transform = db.DTrans(x, y)
            top.insert(db.DCellInstArray(cell.cell_index(), transform))

    # routing
    for key, values in ROUTES:
        top.shapes(layer(key)).insert(box(values))
    top.shapes(layer(MET1_LABEL)).insert(db.DText("lane_reset", db.DTrans(0.25, 20.25)))
    top.shapes(layer(BOUNDARY)).insert(box(DIE))

    # a metal-only change: one wire rerouted, one wire and a via added
    if variant == "good":
        shapes = top.shapes(layer(MET1))
        for shape in shapes.each():
            if shape.dbox == box((12.0, 19.0, 30.0, 19.3)):
                shape.dbox = box((12.0, 19.0, 24.0, 19.3))
        shapes.insert(box((20.0, 22.0, 32.0, 22.3)))
        top.shapes(layer(VIA)).insert(box((31.0, 22.0, 31.15, 22.15)))
    elif variant == "via4":
        top.shapes(layer(VIA4)).insert(box((50.0, 40.0, 50.8, 40.8)))

    return layout


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for variant in ("before", "good", "moved_cell", "via4"):
        build(variant).write(os.path.join(folder, f"{variant}.gds"))

    # cut inside the top cell's shapes
    with open(os.path.join(folder, "before.gds"), "rb") as source:
        data = source.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as target:
        target.write(data[:len(data) * 2 // 3])
    print(f"fixture: {folder}, {ROWS * COLUMNS} cells, {len(data)} bytes a layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
