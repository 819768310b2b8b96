include = ["signoff/rizhao_rx.limits.toml", "signoff/rizhao_rx.common.toml"]
design = "build/eco2/src/design.json"
# The kit's density deck and the fill's shapes add to the decks' time at
# this size.
patience = 2

# ECO 2 changes the partition alone: its views, abstract, GDS and run.
[vars]
SECTION_LIB_SLOW = "build/eco2/section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/eco2/section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/eco2/section/layout/rx_section_fast.lib"
SECTION_LEF = "build/eco2/section/layout/rx_section.lef"
SECTION_GDS = "build/eco2/section/layout/final.gds"
SECTION_REPORT = "build/signoff/rx_section_eco2/report.json"

# The top's own netlist and layout are ECO 1's. The GDS holds the new
# partition and the top's fill drawn again around it.
[files]
synth = "build/eco1/synth/rizhao_rx.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

# FROZEN
[frozen]
start = "build/eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 2 changes the partition alone, whose ports, pins and outline stay; the top keeps ECO 1's layout cell for cell"

# ECO TARGETS
# Nothing of the top may change. Its cell count is ECO 1's goal.
[[goal]]
figure = "placed_cells"
max = 23167

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
