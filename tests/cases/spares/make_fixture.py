#!/usr/bin/env python3
"""usage: make_fixture.py DEF MACRO_LEF [--stage-column]"""

import os
import sys

PREFIX = "sky130_fd_sc_hd__"
SITE_WIDTH = 460
ROW_HEIGHT = 2720
DIE = (1000000, 800000)
CORE = (13800, 10880)
SITES = 2113
ROWS = 286

REGIONS = [
    ("lane_tile0", (13800, 10880, 263800, 160880)),
    ("lane_tile1", (13800, 160880, 263800, 310880)),
    ("lane_tile2", (13800, 310880, 263800, 460880)),
    ("lane_tile3", (13800, 460880, 263800, 610880)),
    ("register_port", (500000, 640000, 800000, 788800)),
    ("capture_south", (340000, 10880, 490000, 100880)),
    ("capture_north", (340000, 698800, 490000, 788800)),
]

# made-up size, so that the fixture needs none of the kit's macro views
MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_SIZE = (250.0, 250.0)
TABLE = [("u_table.u_macro", 700000, 280000)]

# With --stage-column the table gives way to stage 3's column, whose channel (y 270 to 390 um)
# holds one more cluster. That cluster is not needed for reach, so it can be moved or taken out
# without failing anything but the stage column. Logic then stands on every second row, which keeps
# the share within bounds with and without that cluster.
COLUMN = [("g_stage\\[3\\].u_stage.u_coefficients.u_macro", 700000, 20000),
          ("g_stage\\[3\\].u_stage.u_history.u_macro", 700000, 390000)]
COLUMN_CLUSTER = (825.0, 330.0)

# cluster centres in um; spare_c05 keeps to the capture channel's east band
CLUSTER_CENTRES = [
    (138.8, 85.9),
    (138.8, 235.9),
    (138.8, 385.9),
    (138.8, 535.9),
    (650.0, 714.0),
    (470.0, 300.0),
    (600.0, 130.0),
]
CLUSTER_ROWS = [
    ["sdfxtp_1", "tie"],
    ["sdfrtp_1", "inv_1", "inv_1"],
    ["mux2_2", "xor2_1", "buf_2", "a21oi_1"],
    ["nand2_1", "nand2_1", "nor2_1", "nor2_1", "o21ai_0"],
]
LOGIC_REACH_UM = 185.0
LOGIC_MASTERS = ["nand2_1", "inv_1", "nor2_1", "a21oi_1", "o21ai_0", "xor2_1", "buf_2", "a22o_1",
                 "mux2_1", "sdfxtp_1", "nand3_1", "or2_1", "and2_1", "xnor2_1", "sdfrtp_1"]
EXTRAS = [
    ("clkbuf_0_core_clk", "clkbuf_16"),
    ("clkbuf_2_0__f_core_clk", "clkbuf_8"),
    ("clkload0", "clkinv_2"),
    ("load_slew12", "buf_4"),
    ("max_cap3", "buf_2"),
    ("hold41", "dlygate4sd3_1"),
    ("input7", "clkbuf_1"),
    ("output9", "buf_2"),
    ("wire5", "buf_1"),
    ("ANTENNA_1", "diode_2"),
    ("ANTENNA_2", "diode_2"),
    ("_09001_", "conb_1"),
]


def read_lef(path):
    cells = {}
    macro = pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"width": 0, "inputs": [], "outputs": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["width"] = round(float(words[1]) * 1000)
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = ""
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        cells[macro]["outputs" if direction.startswith("OUTPUT") else "inputs"].append(pin)
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


def orient(y):
    return "N" if (y - CORE[1]) // ROW_HEIGHT % 2 == 0 else "FS"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def build(lef_cells, macros, centres, row_step):
    def width(short):
        return lef_cells[PREFIX + short]["width"]

    components = []
    nets = []
    groups = {name: [] for name, _ in REGIONS if name.startswith(("lane_tile", "register"))}
    taken = []

    # spare clusters
    for number, (cx, cy) in enumerate(centres):
        prefix = f"spare_c{number:02d}_"
        block_width = max(sum(width("conb_1" if short == "tie" else short) for short in row) for row in CLUSTER_ROWS)
        x0 = CORE[0] + round((cx * 1000 - block_width / 2 - CORE[0]) / SITE_WIDTH) * SITE_WIDTH
        row0 = round((cy * 1000 - 2 * ROW_HEIGHT - CORE[1]) / ROW_HEIGHT)
        serial = {}
        low = [(prefix + "tie", "LO")]
        high = [(prefix + "tie", "HI")]
        for index, row in enumerate(CLUSTER_ROWS):
            x = x0
            y = CORE[1] + (row0 + index) * ROW_HEIGHT
            for short in row:
                if short == "tie":
                    name, master = prefix + "tie", "conb_1"
                else:
                    k = serial.get(short, 0)
                    serial[short] = k + 1
                    name, master = f"{prefix}{short}_{k}", short
                    for pin in lef_cells[PREFIX + master]["inputs"]:
                        (high if pin == "RESET_B" else low).append((name, pin))
                components.append((name, master, x, y, "PLACED"))
                for region, box in REGIONS:
                    if region in groups and box[0] <= x and box[1] <= y and x <= box[2] and y <= box[3]:
                        groups[region].append(name)
                x += width(master)
        taken.append((x0 - 2 * SITE_WIDTH, CORE[1] + row0 * ROW_HEIGHT, x0 + block_width + 2 * SITE_WIDTH,
                      CORE[1] + (row0 + len(CLUSTER_ROWS)) * ROW_HEIGHT))
        nets.append((prefix + "lo", low))
        nets.append((prefix + "hi", high))

    # logic on a grid, where a cluster is near
    halo = 12000
    keep_out = [(x - halo, y - halo, x + round(MACRO_SIZE[0] * 1000) + halo, y + round(MACRO_SIZE[1] * 1000) + halo)
                for name, x, y in macros]
    places = []
    for row in range(1, ROWS - 1, row_step):
        y = CORE[1] + row * ROW_HEIGHT
        for site in range(4, SITES - 30, 27):
            x = CORE[0] + site * SITE_WIDTH
            box = (x, y, x + 12 * SITE_WIDTH, y + ROW_HEIGHT)
            if any(overlaps(box, other) for other in keep_out + taken):
                continue
            reach = min(abs(x / 1000 - cx) + abs(y / 1000 - cy) for cx, cy in CLUSTER_CENTRES)
            if reach <= LOGIC_REACH_UM:
                places.append((x, y))

    for (name, master), (x, y) in zip(EXTRAS, places):
        components.append((name, master, x, y, "PLACED"))
    places = places[len(EXTRAS):]
    logic = []
    for index, (x, y) in enumerate(places):
        master = LOGIC_MASTERS[index % len(LOGIC_MASTERS)]
        name = f"_{index + 1:05d}_"
        components.append((name, master, x, y, "PLACED"))
        logic.append((name, master))
        for region, box in REGIONS:
            if region in groups and box[0] <= x < box[2] and box[1] <= y < box[3] and index % 5 == 0:
                groups[region].append(name)

    # logic nets, one chain through every cell, flops on the clock tree
    clock = [("clkbuf_2_0__f_core_clk", "X")]
    for (name, master), (next_name, next_master) in zip(logic, logic[1:] + logic[:1]):
        output = lef_cells[PREFIX + master]["outputs"][0]
        inputs = [pin for pin in lef_cells[PREFIX + next_master]["inputs"] if pin != "CLK"]
        nets.append((f"net{len(nets)}", [(name, output), (next_name, inputs[0])]))
        if "CLK" in lef_cells[PREFIX + master]["inputs"]:
            clock.append((name, "CLK"))
    nets.append(("core_clk", [("PIN", "core_clk"), ("clkbuf_0_core_clk", "A")]))
    nets.append(("clknet_0_core_clk", [("clkbuf_0_core_clk", "X"), ("clkbuf_2_0__f_core_clk", "A"), ("clkload0", "A")]))
    nets.append(("clknet_2_0__leaf_core_clk", clock))
    nets.append(("table_dout0", [(macros[0][0], "dout0[0]"), (logic[0][0], "B")]))
    nets.append(("tie_mode", [("_09001_", "LO"), (logic[1][0], "B")]))

    return components, nets, groups


def write_def(path, macros, components, nets, groups):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN iqi ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROWS):
        y = CORE[1] + row * ROW_HEIGHT
        lines.append(f"ROW ROW_{row} unithd {CORE[0]} {y} {orient(y)} DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")

    lines.append(f"REGIONS {len(REGIONS)} ;")
    for name, box in REGIONS:
        lines.append(f"    - {name} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
    lines.append("END REGIONS")

    # taps at the west end of every row, a filler at the east end
    extra = []
    for row in range(ROWS):
        y = CORE[1] + row * ROW_HEIGHT
        extra.append((f"TAP_{row}", "tapvpwrvgnd_1", CORE[0], y, "PLACED"))
        extra.append((f"FILLER_{row}_1", "fill_8" if row % 2 else "decap_4", CORE[0] + (SITES - 8) * SITE_WIDTH, y, "PLACED"))
    everything = [(name, MASTER, x, y, "FIXED") for name, x, y in macros] + components + extra
    lines.append(f"COMPONENTS {len(everything)} ;")
    for name, master, x, y, state in everything:
        full = master if master.startswith("sky130_sram") else PREFIX + master
        spin = "N" if state == "FIXED" else orient(y)
        lines.append(f"    - {name} {full} + {state} ( {x} {y} ) {spin} ;")
    lines.append("END COMPONENTS")

    lines += ["PINS 1 ;",
              "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER met2 ( -140 -2000 ) ( 140 2000 )",
              "        + PLACED ( 560050 2000 ) N ;",
              "END PINS"]

    lines.append("SPECIALNETS 2 ;")
    for net, pins, use, first in (("VGND", "( * VGND ) ( * VNB )", "GROUND", 0), ("VPWR", "( * VPWR ) ( * VPB )", "POWER", 1)):
        lines.append(f"    - {net} {pins} + USE {use}")
        rails = [CORE[1] + row * ROW_HEIGHT for row in range(first, ROWS + 1, 2)]
        for index, y in enumerate(rails):
            lead = "      + ROUTED" if index == 0 else "      NEW"
            end = " ;" if index == len(rails) - 1 else ""
            lines.append(f"{lead} met1 480 + SHAPE FOLLOWPIN ( {CORE[0]} {y} ) ( {CORE[0] + SITES * SITE_WIDTH} {y} ){end}")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets:
        texts = [f"( {instance} {pin} )" for instance, pin in pins]
        lines.append(f"    - {net} " + " ".join(texts[:4]))
        for start in range(4, len(texts), 4):
            lines.append("      " + " ".join(texts[start:start + 4]))
        lines[-1] += " + USE CLOCK" if net.startswith("clk") else " + USE SIGNAL"
        lines.append("      + ROUTED met1 ( 100000 100000 ) ( 100460 * )")
        lines.append("      NEW li1 ( 100000 100000 ) L1M1_PR ;")
    lines.append("END NETS")

    lines.append(f"GROUPS {len(groups)} ;")
    for name, members in groups.items():
        lines.append(f"    - {name}")
        for start in range(0, len(members), 4):
            lines.append("         " + " ".join(members[start:start + 4]))
        lines.append(f"      + REGION {name} ;")
    lines += ["END GROUPS", "END DESIGN"]

    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_macro_lef(path):
    with open(path, "w") as target:
        target.write(f"""VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO {MASTER}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {MACRO_SIZE[0]} BY {MACRO_SIZE[1]} ;
  PIN dout0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout0[0]
END {MASTER}
END LIBRARY
""")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--stage-column"]):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    column = len(sys.argv) == 4
    macros = COLUMN if column else TABLE
    centres = CLUSTER_CENTRES + [COLUMN_CLUSTER] if column else CLUSTER_CENTRES
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_cells = read_lef(os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    components, nets, groups = build(lef_cells, macros, centres, 2 if column else 3)
    write_def(sys.argv[1], macros, components, nets, groups)
    write_macro_lef(sys.argv[2])
    logic = sum(1 for component in components if component[0].startswith("_") and component[1] != "conb_1")
    print(f"fixture: {sys.argv[1]}, {len(centres)} clusters, {logic} logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
