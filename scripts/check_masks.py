#!/usr/bin/env python3
"""usage: check_masks.py BEFORE AFTER [--top CELL] [--list TSV] [--layer-map LYP] [--tile UM] [--threads N] [--flat]"""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "masks"

# layers that a metal-only change may alter, with their drawing purpose in sky130A
METAL_LAYERS = [
    ("mcon", 67, 44),
    ("met1", 68, 20),
    ("via", 68, 44),
    ("met2", 69, 20),
    ("via2", 69, 44),
    ("met3", 70, 20),
    ("via3", 70, 44),
    ("met4", 71, 20),
]
SIDE_PURPOSES = ("pin", "label")

TILE_UM = 400.0


class CheckError(Exception):
    pass


def say(text=""):
    print(f"{NAME}: {text}" if text else "", flush=True)


# layer map

def default_layer_map():
    kit = os.environ.get("PDK", "sky130A")
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the layer map cannot be found")
    return os.path.join(root, kit, "libs.tech", "klayout", "tech", f"{kit}.lyp")


def read_layer_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer map at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)\b", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name)
    if not names:
        raise CheckError(f"{path} names no layers")
    return names


def allowed_layers(names, map_path):
    # a map that disagrees with the numbers above would let other layers through, so it stops the check
    allowed = set()
    for layer, number, datatype in METAL_LAYERS:
        found = names.get((number, datatype))
        if found != f"{layer}.drawing":
            raise CheckError(f"{map_path} names {number}/{datatype} {found or 'nothing'}, not {layer}.drawing")
        allowed.add((number, datatype))
    wanted = {f"{layer}.{purpose}" for layer, _, _ in METAL_LAYERS for purpose in SIDE_PURPOSES}
    allowed |= {key for key, name in names.items() if name in wanted}
    return allowed


def split_name(names, key):
    name = names.get(key)
    if name is None:
        return "unnamed", "-"
    layer, _, purpose = name.partition(".")
    return layer, purpose or "-"


# layouts

def read_gds(path, top_name):
    if not os.path.exists(path):
        raise CheckError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path}: the file is empty")

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"{path}: {str(error).splitlines()[0].split(', in file:')[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# hierarchy digests

def sha(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


class Hierarchy:
    # Equal digests of a layer below the top mean equal shapes once flattened, so the layer needs no XOR.
    # The reverse does not hold (a path written as a polygon, shapes moved into another cell), so a layer
    # whose digests differ is XORed and may still turn out unchanged.
    def __init__(self, layout, top):
        self.top = top.cell_index()
        self.shapes = {}
        placements = collections.defaultdict(list)
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    self.shapes[(cell.cell_index(), index)] = sha(str(shape) for shape in shapes.each())
            for instance in cell.each_inst():
                array = instance.cell_inst
                text = str(array.cplx_trans)
                if array.is_regular_array():
                    text += f" {array.a} {array.b} {array.na} {array.nb}"
                placements[(cell.cell_index(), instance.cell_index)].append(text)
        self.children = collections.defaultdict(list)
        for (parent, child), texts in placements.items():
            self.children[parent].append((child, sha(texts)))
        self.known = {}

    def digest(self, index, cell=None):
        cell = self.top if cell is None else cell
        if (cell, index) not in self.known:
            parts = [self.shapes.get((cell, index), "")]
            for child, placed in self.children[cell]:
                below = self.digest(index, child)
                if below:
                    parts.append(below + placed)
            self.known[(cell, index)] = sha(parts) if any(parts) else ""
        return self.known[(cell, index)]


# labels

def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def text_counts(layout, top, index):
    counts = collections.Counter()
    if index is None or not has_texts(layout, index):
        return counts
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        counts[(text.string, text.x, text.y)] += 1
    return counts


# comparison

def xor_layer(sides, keys, tile_um, threads):
    processor = db.TilingProcessor()
    for label, (layout, top, indexes, _) in zip(("a", "b"), sides):
        index = indexes.get(keys)
        processor.input(label, top.begin_shapes_rec(index) if index is not None else db.Region())
    difference = db.Region()
    processor.output("difference", difference)
    processor.dbu = sides[0][0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"mask xor {keys[0]}/{keys[1]}")

    # shapes split at a tile edge join again here
    return difference.merged()


def compare(sides, keys, tile_um, threads, dbu):
    difference = xor_layer(sides, keys, tile_um, threads)
    before, after = (text_counts(layout, top, indexes.get(keys)) for layout, top, indexes, _ in sides)
    texts = (before - after) + (after - before)

    box = difference.bbox()
    for _, x, y in texts:
        box += db.Point(x, y)
    return {
        "shapes": difference.count(),
        "texts": sum(texts.values()),
        "area": difference.area() * dbu * dbu,
        "box": None if box.empty() else box.to_dtype(dbu),
    }


# report

def box_text(box):
    if box is None:
        return "-"
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


def write_list(path, before_path, after_path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as table:
        table.write(f"# generated by scripts/check_masks.py from {before_path} and {after_path}; one line per"
                    " GDS layer that differs, box_um gives the lower left and upper right corners\n")
        table.write("layer\tgds\tpurpose\tshapes\ttexts\tarea_um2\tbox_um\tallowed\n")
        for row in rows:
            table.write(f"{row['layer']}\t{row['gds']}\t{row['purpose']}\t{row['shapes']}\t{row['texts']}\t"
                        f"{row['area']:.4f}\t{box_text(row['box'])}\t{'yes' if row['allowed'] else 'no'}\n")


def run(arguments):
    started = time.time()
    if arguments.list and os.path.exists(arguments.list):
        os.remove(arguments.list)

    map_path = arguments.layer_map or default_layer_map()
    names = read_layer_map(map_path)
    allowed = allowed_layers(names, map_path)
    print(f"layer map {map_path}, {len(names)} layers, {len(allowed)} of them may differ")

    sides = []
    for path in (arguments.before, arguments.after):
        layout, top = read_gds(path, arguments.top)
        sides.append((layout, top, layer_keys(layout), Hierarchy(layout, top)))
        print(f"read {path}, dbu {layout.dbu:g} um, {layout.cells()} cells, {len(sides[-1][2])} layers")
    dbu = sides[0][0].dbu
    if abs(dbu - sides[1][0].dbu) > 1e-12:
        raise CheckError(f"the database units differ ({dbu:g} and {sides[1][0].dbu:g} um)")
    print(f"read and digested in {time.time() - started:.1f} s", flush=True)

    # every layer of either file
    rows = []
    xored = 0
    for keys in sorted(set(sides[0][2]) | set(sides[1][2])):
        layer_started = time.time()
        digests = [hierarchy.digest(indexes[keys]) if keys in indexes else "" for _, _, indexes, hierarchy in sides]
        if digests[0] == digests[1] and not arguments.flat:
            print(f"compared {keys[0]}/{keys[1]}, same cells and placements", flush=True)
            continue
        result = compare(sides, keys, arguments.tile, arguments.threads, dbu)
        xored += 1
        if result["shapes"] or result["texts"]:
            layer, purpose = split_name(names, keys)
            rows.append(dict(result, layer=layer, purpose=purpose, gds=f"{keys[0]}/{keys[1]}", allowed=keys in allowed))
        print(f"compared {keys[0]}/{keys[1]} by XOR in {time.time() - layer_started:.1f} s", flush=True)

    if arguments.list:
        write_list(arguments.list, arguments.before, arguments.after, rows)

    say()
    say(f"{'layer':<10} {'gds':<7} {'purpose':<9} {'shapes':>7} {'texts':>6} {'area um2':>12}  {'box um':<44} allowed")
    for row in rows:
        say(f"{row['layer']:<10} {row['gds']:<7} {row['purpose']:<9} {row['shapes']:>7} {row['texts']:>6} "
            f"{row['area']:>12.4f}  {box_text(row['box']):<44} {'yes' if row['allowed'] else 'no'}")
    if not rows:
        say("no layer differs, the layouts are identical and the mask list is empty")
    say()
    say(f"compared {len(set(sides[0][2]) | set(sides[1][2]))} layers in {time.time() - started:.1f} s, "
        f"{xored} of them by XOR, {len(rows)} differ")
    if arguments.list:
        say(f"mask list {arguments.list}")

    refused = [f"{row['layer']}.{row['purpose']} {row['gds']}" if row["layer"] != "unnamed" else f"unnamed {row['gds']}"
               for row in rows if not row["allowed"]]
    if refused:
        shown = ", ".join(refused[:8]) + (f" and {len(refused) - 8} more" if len(refused) > 8 else "")
        say(f"fail (not allowed: {shown})")
        return 1
    say("pass")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split(": ", 1)[1])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="iqi")
    parser.add_argument("--list")
    parser.add_argument("--layer-map")
    parser.add_argument("--tile", type=float, default=TILE_UM)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS") or 4))
    parser.add_argument("--flat", action="store_true")
    arguments = parser.parse_args()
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
