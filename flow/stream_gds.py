# Streams a routed DEF to GDS with the kit's cell layouts (klayout -zz -r)
import sys

import pya

# Reader settings
# The technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are given here in full, or the signal vias that they
# define would be left out with only a warning.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = cell_gds.split()
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# Vias
# Every cut layer up to V5 must have shapes in the wiring itself, outside
# the standard cells, or the LEF vias were lost.
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
counts = {}
for name, number in cut_layers.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = pya.RecursiveShapeIterator(layout, top_cell, index)
        while not shapes.at_end():
            path = shapes.path()
            if not path or not layout.cell(path[0].cell_inst().cell_index).name.endswith(("_R", "_L", "_SL")):
                count += 1
            shapes.next()
    counts[name] = count
print("via shapes in the wiring: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

# Empty cells
# The SRAM has no layout in the kit and keeps its LEF view. Any other cell
# without shapes means a missing layout.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

missing = [name for name in ["V1", "V2", "V3", "V4", "V5"] if counts[name] == 0]
if missing:
    sys.exit(f"no vias on {' '.join(missing)} in the wiring: the LEF vias were not found")

layout.write(gds_file)
print(f"wrote {gds_file}")
