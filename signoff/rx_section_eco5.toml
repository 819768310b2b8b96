include = ["signoff/rx_section.limits.toml", "signoff/rx_section.common.toml"]
design = "build/eco5/src/designs/rx_section.json"

# The partition's own bench, from the patched copy.
[vars]
SECTION_TB = "build/eco5/src/tb"

# The resynthesized patched RTL, and the ECO's layout on ECO 4's partition.
[files]
synth = "build/eco5/section/synth/rx_section.v"
def = "build/eco5/section/layout/final.def"
gds = "build/eco5/section/layout/final.gds"

# FROZEN
# The ECO starts from ECO 4's final layout of the partition and keeps its
# ports, pin shapes and order, outline, placement and clock tree.
[frozen]
start = "build/eco4/section/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old cones of the changed lock controller registers lose the gates
# that nothing else reads, and the flop of the first beat after a marker
# becomes the line data flag in its place, on the same clock tree leaf;
# every other start cell stays where it was.
except = [
    "eco3__16734_",
    "eco3__23817_",
    "eco4__12374_",
    "eco4__12389_",
    "eco4__12390_",
    "eco4__12391_",
    "eco4__12392_",
    "eco4__12393_",
    "eco4__12394_",
    "eco4__12395_",
    "eco4__12396_",
    "eco4__12397_",
    "eco4__24319_",
    "u_lock_ctrl.after_marker$_DFFE_PP0P_",
    "u_lock_ctrl.line_data$_DFFE_PP0P_",
]
reason = "ECO 5 makes the lock controller of ECO 4's routed partition judge K symbols on all four lanes until a beat with data on two lanes follows a marker: the listed gates are the swept parts of the old cones of the changed lock controller registers, with buffers that only they read, and the listed flop, on a leaf of the core clock tree, is renamed from the flag of the first beat after a marker to the line data flag that replaces it"

# ECO TARGETS
# From the estimate in the specification's section lock controller section.
[[goal]]
figure = "cells_added"
max = 700

# ECO 4's goal, and what this ECO may add.
[[goal]]
figure = "placed_cells"
max = 23839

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
