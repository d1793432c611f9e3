import os
import subprocess
import sys

import pya


# values of the flow's settings, each printed on a line of its own, lists joined by blanks
def settings(names):
    query = "source flow/settings.tcl\n" + "".join(f"puts [join ${name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout
    return dict(zip(names, text.splitlines()))


found = settings(["design", "final_dir", "platform_dir", "tech_lef", "cell_lef", "sram_lefs", "cell_gds", "sram_gds"])
design = found["design"]
final_dir = found["final_dir"]
def_file = os.path.join(final_dir, design + ".def")
gds_file = os.path.join(final_dir, design + ".gds")

# The technology's LEF list counts from the DEF's folder, where a DEF streamed from elsewhere
# loses its vias with only a warning, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(os.path.join(found["platform_dir"], "sky130hd.lyt"))
options = technology.load_layout_options
# Relative names would count from the DEF's folder too, and a macro whose LEF is not found is placed
# without its size, which shifts every mirrored macro by its height.
lef_files = [found["tech_lef"], found["cell_lef"]] + found["sram_lefs"].split()
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: no LEF file {missing[0]}")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [found["cell_gds"]] + found["sram_gds"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: no layout for {name}")
for name in orphans:
    print(f"gds: {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

# Pins are written on datatype 16 only. They are copied to the drawing datatype 20 too, or the
# decks read no metal there and a top level's wires can stop short of them.
copied = 0
for info in list(merged.layer_infos()):
    if info.datatype != 16:
        continue
    source = merged.layer(info)
    target = merged.layer(info.layer, 20)
    merged_top.shapes(target).insert(merged_top.shapes(source))
    copied += merged_top.shapes(source).size()
print(f"gds: {copied} pin shapes copied to datatype 20")

merged.write(gds_file)
print(f"gds: wrote {gds_file} with {merged.cells()} cells")
