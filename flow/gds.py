# GDS stream-out
#
# Run as klayout -zz -r flow/gds.py -rd input_def=DEF -rd output_gds=GDS -rd lef_files="LEF ..."
#   -rd gds_files="GDS ..." -rd top_cell=NAME -rd layer_map=MAP

import os
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


keys = ("input_def", "output_gds", "lef_files", "gds_files", "top_cell", "layer_map")
missing = [key for key in keys if key not in globals()]
if missing:
    fail(f"missing -rd {' '.join(missing)}")
options = {key: globals()[key] for key in keys}
lef_files = options["lef_files"].split()
cell_files = options["gds_files"].split()
for path in [options["input_def"], options["layer_map"], *lef_files, *cell_files]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Add labels for the block's own pins, which the kit's map leaves out, so that each port gets its text on the
# metal's label datatype
run_map = os.path.abspath(os.path.join(os.path.dirname(options["output_gds"]), "gds.map"))
with open(options["layer_map"]) as kit_map, open(run_map, "w") as out:
    out.write(kit_map.read())
    for layer, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
        out.write(f"NAME {layer}/PIN {number} 5\n")

# Read the DEF with absolute LEF paths, leaving every cell empty for its GDS to fill
load = pya.LoadLayoutOptions()
config = load.lefdef_config
config.map_file = run_map
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(options["input_def"], load)
print(f"gds: read {options['input_def']} with {len(lef_files)} LEF files")

# Fill each empty cell from the file that has it. Both SRAMs carry the same bit cells under the same names, so
# each tree is copied in on its own, which renames the second set, rather than read over the first.
for path in cell_files:
    source = pya.Layout()
    source.read(path)
    filled = 0
    for cell in list(layout.each_cell()):
        if cell.is_empty() and source.has_cell(cell.name):
            cell.copy_tree(source.cell(cell.name))
            filled += 1
    print(f"gds: filled {filled} cells from {path}")

# Fail on a cell that no GDS filled
top = layout.cell(options["top_cell"])
if top is None:
    fail(f"no top cell {options['top_cell']}")
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
if empty:
    fail(f"{len(empty)} cells without layout: {' '.join(empty[:20])}")

# Count the vias and labels of the block's own wiring and pins, since a DEF read without its LEFs loses the vias
# with warnings only
counts = {}
for name, layer, datatype in (("via", 68, 44), ("via2", 69, 44), ("via3", 70, 44), ("met3 labels", 70, 5),
                              ("met2 labels", 69, 5), ("met5 labels", 72, 5)):
    index = layout.find_layer(layer, datatype)
    total = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells("sky130_*")
        while not iterator.at_end():
            total += 1
            iterator.next()
    counts[name] = total
print("gds: top cell " + ", ".join(f"{count} {name}" for name, count in counts.items()))
if not counts["via"] or not counts["via2"]:
    fail("the top cell has no vias")

# write the top cell and everything below it
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(options["output_gds"], save)
print(f"gds: wrote {options['output_gds']}")
