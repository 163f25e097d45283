import os
import re
import sys

import pya

design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "^$")

# ROUTED DESIGN
# The platform's technology gives the layer map. The LEF files are named here
# in full, because the technology's own path counts from the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# The DEF reader draws each cell from its LEF. Those drawings are cleared, and
# the vias that the DEF defines are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELLS
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)

# BLOCKS
# A hardened block comes with its own cells, which the library already gave.
# Its empty place holder is renamed, the block is read without the cells that
# exist, and the top's instances are moved onto it.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
# Vias that a DEF defines are named by their rows, columns and cut spacing
# alone, so the block's own take its name before they meet the top's.
for path in os.environ.get("GDS_BLOCKS", "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_name = block_layout.top_cell().name
    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{block_name}_{cell.name}"
    renamed = os.environ["GDS_OUT"] + ".block.gds"
    block_layout.write(renamed)
    for block in block_layout.top_cells():
        holder = layout.cell(block.name)
        if holder is None:
            sys.exit(f"gds: block {block.name} of {path} is not placed in {design}")
        holder.name = block.name + "_holder"
        layout.read(renamed, block_options)
        placed = layout.cell(block.name)
        for instance in list(top.each_inst()):
            if instance.cell_index == holder.cell_index():
                instance.cell_index = placed.cell_index()
        layout.delete_cell(holder.cell_index())
    os.remove(renamed)

# TOP ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} cells have no layout")

result.write(os.environ["GDS_OUT"])
print(f"gds: wrote {os.environ['GDS_OUT']} with {result.cells()} cells")
