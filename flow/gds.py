# Streams a routed DEF to GDS with KLayout, taking every cell's layout from
# the kit's GDS. Run as: klayout -b -r flow/gds.py -rd def_file=... -rd gds_file=...
#   -rd layer_map=... -rd lef_files="TECH.lef CELLS.lef" -rd cell_gds="CELLS.gds"
import sys

import pya

cells = pya.Layout()
for path in cell_gds.split():
    cells.read(path)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_lef_pins = False
config.produce_obstructions = False
# Cells come from the GDS alone, never from their LEF outlines.
config.macro_resolution_mode = 2
config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)

# A cell without shapes of its own or below it lost its layout.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).bbox().empty()})
if empty:
    sys.stderr.write("cells without layout: %s\n" % " ".join(empty))
    sys.exit(1)

# No time stamps, so that the same DEF always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, len(list(top.called_cells()))))
