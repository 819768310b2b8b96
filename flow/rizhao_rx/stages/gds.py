# Merges the routed top DEF with the GDS of its cells, SRAMs and partitions.
# Run as: klayout -b -r gds.py -rd def_file=... -rd gds_file=... -rd layer_map=...
#   -rd lef_files="..." -rd cell_gds="..."
import sys

import pya

sources = pya.Layout()
for path in cell_gds.split():
    sources.read(path)

# The kit's SRAM layout holds a few leaf cells that are empty in the kit
# itself. Only a cell that had shapes in its source and lost them counts.
empty_in_sources = {cell.name for cell in sources.each_cell() if cell.bbox().empty()}

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [sources]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

lost = sorted({layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).bbox().empty()} - empty_in_sources)
if lost:
    sys.stderr.write("cells without layout: %s\n" % " ".join(lost))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s: top %s, %d cells, %d empty in the kit" % (gds_file, top.name,
      len(list(top.called_cells())), len(empty_in_sources)))
