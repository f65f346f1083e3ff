"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Cell layouts replace the LEF abstracts of the same name.
cell_layouts = []
for path in (
    os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds"),
):
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef"),
]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

# Every placed master must come from a layout, never from its abstract.
top = layout.top_cell()
missing = set()
for inst in top.each_inst():
    cell = inst.cell
    if cell.is_ghost_cell() or cell.is_empty():
        missing.add(cell.name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

# Without time stamps the same DEF always streams to the same bytes, so a
# release's GDS can be held to a digest.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"merge_gds: {top.name}, {layout.cells()} cells, written to {gds_file}")
