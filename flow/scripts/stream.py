# GDS stream of a level

import os
import sys

import pya

design, def_file, gds_file, lef_files, gds_files = sys.argv[1:6]
kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")

# Read the DEF with the kit's layer map. The LEFs are named by absolute path, so no via or cell is looked up
# relative to the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit_tech, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"Read {def_file}: {layout.cells()} cells")

# Empty the cells that the LEFs drew, keeping the vias, then read each cell's own layout. A later file replaces a
# cell that an earlier one gave, so the partition's copies of the standard cells and SRAMs are not added twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds_files.split():
    layout.read(name, merge_options)
    print(f"Merged {name}")

# Keep the design's tree alone, and stop on a cell that no GDS gave
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not cell.name.startswith("VIA")]
allowed = ("RM_IHPSG13_1P_BITKIT", "RM_IHPSG13_2P_BITKIT")
missing = [name for name in empty if not name.startswith(allowed)]
if missing:
    sys.exit(f"Cells without layout: {' '.join(sorted(missing))}")
output.write(gds_file)
print(f"Saved {gds_file}, {len(list(output.each_cell()))} cells, {os.path.getsize(gds_file)} bytes")
