include = ["signoff/rx_section.limits.toml", "signoff/rx_section.common.toml"]
design = "build/eco4/src/designs/rx_section.json"

# The partition's own bench, from the patched copy.
[vars]
SECTION_TB = "build/eco4/src/tb"

# The resynthesized patched RTL, and the ECO's layout on ECO 3's partition.
[files]
synth = "build/eco4/section/synth/rx_section.v"
def = "build/eco4/section/layout/final.def"
gds = "build/eco4/section/layout/final.gds"

# FROZEN
# The ECO starts from ECO 3's final layout of the partition and keeps its
# ports, pin shapes and order, outline, placement and clock tree.
[frozen]
start = "build/eco3/section/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old cones of the changed lock controller and lane map registers lose
# the gates that nothing else reads, and the new gap flops join the core
# clock tree's leaves; every other start cell stays where it was.
except = [
]
reason = "ECO 4 widens the lock controller's marker gaps to 18 bits and makes its check on K symbols after a marker need all four lanes, in ECO 3's routed partition: the listed gates are the swept parts of the old cones of the changed lock controller and lane map registers, with buffers that only they read, and the listed flops are its new gap bits, on leaves of the core clock tree"

# ECO TARGETS
# From the estimate in the specification's section lock controller section.
[[goal]]
figure = "cells_added"
max = 700

# ECO 3's goal, and what this ECO may add.
[[goal]]
figure = "placed_cells"
max = 23139

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2100

[[goal]]
figure = "setup_slack_ns"
min = 0.1
