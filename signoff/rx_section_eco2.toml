include = ["signoff/rx_section.limits.toml", "signoff/rx_section.common.toml"]
design = "build/eco2/src/designs/rx_section.json"

# The partition's own bench, from the patched copy.
[vars]
SECTION_TB = "build/eco2/src/tb"

# The resynthesized patched RTL, and the ECO's layout on the partition.
[files]
synth = "build/eco2/section/synth/rx_section.v"
def = "build/eco2/section/layout/final.def"
gds = "build/eco2/section/layout/final.gds"

# FROZEN
# The ECO starts from the partition's final layout and keeps its ports, pin
# shapes and order, outline, placement and clock tree.
[frozen]
start = "build/rx_section/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old cones of the two changed lock controller registers lose the gates
# that nothing else reads, and the new flop joins the core clock tree's
# leaves; every other start cell stays where it was.
except = [
    "_22631_",
    "_22632_",
    "_22634_",
    "_22635_",
    "_22636_",
    "_22640_",
    "_22643_",
    "_23376_",
    "_23377_",
    "u_lock_ctrl.after_blank$_DFFE_PP0P_",
]
reason = "ECO 2 adds the missed line start check to the routed partition's lock controller: the listed gates are the swept parts of the old cones of state[0] and sec_lock, and the listed flop is its new register, on a leaf of the core clock tree"

# ECO TARGETS
# From the estimate in the specification's section lock controller section.
[[goal]]
figure = "cells_added"
max = 250

# The partition's count, and what the ECO may add.
[[goal]]
figure = "placed_cells"
max = 21739

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "setup_slack_ns"
min = 0.1
