# Routed block to GDS
#
# Run as: klayout -zz -r merge_gds.py -rd def_file=DEF -rd tech_file=LYT
#   -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..." -rd out_file=GDS

import sys

import pya

# Read the routed DEF with the technology's layer map. The LEF files are
# given by absolute path, because the .lyt names them relative to the
# folder of the DEF and the vias are lost without them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Find the cells that the kit's GDS holds
kit = pya.Layout()
for path in gds_files.split():
    kit.read(path)
kit_cells = {cell.name for cell in kit.each_cell()}

# Replace the abstracts of the placed kit cells by their layout
placed = {layout.cell(index).name for index in top.called_cells()}
for name in placed & kit_cells:
    layout.cell(name).clear()
for path in gds_files.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Stop on a placed cell that has no layout
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print(f"gds: {len(empty)} placed cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)

# Keep only the block and the cells below it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write no time stamps, so that the same layout gives the same bytes and
# the hand-off checksum repeats on a rebuild
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}, top cell {top.name}, {len(placed & kit_cells)} kit cells")
