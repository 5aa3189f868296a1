# Top GDS merge

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = globals()["def"]
gds_path = globals()["gds"]
tile_lef = os.path.abspath(globals()["tile_lef"])
tile_gds = os.path.abspath(globals()["tile_gds"])

# Read the DEF with the platform's layer map, naming every LEF by its full path,
# because the technology file counts its own LEF paths from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [tile_lef]
lefdef.read_lef_with_def = False

# Leave the cells and the tile empty for their own layouts below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
print(f"gds: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()

# Fill the tile from its routed GDS. Its standard cells come with it and fill the
# top's cells of the same names.
print(f"gds: merging {tile_gds}")
layout.read(tile_gds)
tile = layout.cell("kva_tile")
if tile is None or tile.is_empty():
    print("gds: the tile's layout did not arrive")
    sys.exit(1)

# Fill the cells that are still empty from the kit's layouts, copying each once
empty = {cell.name: cell for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")}
for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in cell_gds:
        continue
    kit = pya.Layout()
    kit.read(cell_gds)
    copied = 0
    for kit_cell in kit.each_cell():
        target = empty.get(kit_cell.name)
        if target is not None and target.is_empty():
            target.copy_shapes(kit_cell)
            copied += 1
    print(f"gds: {copied} cells from {os.path.basename(cell_gds)}")

# Check that every placed cell has a layout. The kit has none for the SRAM, which stays a black box.
missing = []
black_boxes = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name.startswith("fakeram"):
        black_boxes.add(cell.name)
    elif cell.parent_cells() > 0:
        missing.append(cell.name)
if missing:
    print(f"gds: cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Drop cells that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_path)
print(f"gds: wrote {gds_path} (top {top.name}, {layout.cells()} cells, black boxes {' '.join(sorted(black_boxes)) or 'none'})")
