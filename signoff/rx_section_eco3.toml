include = ["signoff/rx_section.limits.toml", "signoff/rx_section.common.toml"]
design = "build/eco3/src/designs/rx_section.json"

# The partition's own bench, from the patched copy.
[vars]
SECTION_TB = "build/eco3/src/tb"

# The resynthesized patched RTL, and the ECO's layout on ECO 2's partition.
[files]
synth = "build/eco3/section/synth/rx_section.v"
def = "build/eco3/section/layout/final.def"
gds = "build/eco3/section/layout/final.gds"

# FROZEN
# The ECO starts from ECO 2's final layout of the partition and keeps its
# ports, pin shapes and order, outline, placement and clock tree.
[frozen]
start = "build/eco2/section/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old cones of the changed lock controller and lane map registers lose
# the gates that nothing else reads, and the new flops join the core clock
# tree's leaves; every other start cell stays where it was.
except = [
    "_13641_",
    "_16390_",
    "_16391_",
    "_16392_",
    "_16393_",
    "_16394_",
    "_16397_",
    "_16398_",
    "_16399_",
    "_16400_",
    "_16402_",
    "_16403_",
    "_16404_",
    "_16405_",
    "_16406_",
    "_16407_",
    "_16408_",
    "_16409_",
    "_22628_",
    "_22629_",
    "_22630_",
    "_22633_",
    "_22641_",
    "_22642_",
    "_22644_",
    "_22645_",
    "_22646_",
    "_22647_",
    "_22648_",
    "_22649_",
    "_22650_",
    "_22666_",
    "_22667_",
    "_22668_",
    "_22669_",
    "_22670_",
    "_22671_",
    "_22672_",
    "_22673_",
    "_22674_",
    "_22675_",
    "_22677_",
    "_22678_",
    "_22679_",
    "_22681_",
    "_23223_",
    "_23224_",
    "_23317_",
    "_23318_",
    "eco2__12796_",
    "eco2__12797_",
    "eco2__12798_",
    "eco2__12799_",
    "eco2__12801_",
    "eco2__12802_",
    "eco2__12803_",
    "eco2__12804_",
    "eco2__16422_",
    "eco2__16424_",
    "eco2__16425_",
    "eco2__16595_",
    "eco2__16596_",
    "eco2__22669_",
    "eco2__22670_",
    "eco2__22671_",
    "eco2__22672_",
    "eco2__22673_",
    "eco2__22674_",
    "eco2__22675_",
    "eco2__22676_",
    "eco2__22677_",
    "eco2__22678_",
    "eco2__22679_",
    "eco2__22680_",
    "eco2__22681_",
    "eco2__22682_",
    "eco2__22685_",
    "eco2__22686_",
    "eco2__22687_",
    "eco2__22690_",
    "eco2__22691_",
    "eco2__22712_",
    "eco2__22733_",
    "eco2__22734_",
    "eco2__22735_",
    "eco2__22736_",
    "eco2__22737_",
    "eco2__22738_",
    "eco2__22739_",
    "eco2__22740_",
    "eco2__22741_",
    "eco2__22743_",
    "eco2__22744_",
    "eco2__22745_",
    "eco2__22746_",
    "eco2__23507_",
    "eco2__23508_",
    "fanout6447",
    "hold6187",
    "hold6188",
    "hold6189",
    "hold6191",
    "hold6192",
    "rebuffer2320",
    "rebuffer2321",
    "rebuffer2322",
    "rebuffer2323",
    "u_lock_ctrl.last_gap[0]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[1]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[2]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[3]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[4]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[5]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[6]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[7]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[8]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[9]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[10]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[11]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[0]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[1]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[2]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[3]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[4]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[5]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[6]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[7]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[8]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[9]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[10]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[11]$_DFFE_PP0P_",
    "u_lock_ctrl.last_frame$_DFFE_PP0P_",
    "u_lock_ctrl.blank_seen$_DFFE_PP0P_",
    "u_lock_ctrl.gap_known$_DFFE_PP0P_",
    "u_lock_ctrl.after_marker$_DFFE_PP0P_",
]
reason = "ECO 3 adds the line structure checks to the lock controller of ECO 2's routed partition: the listed gates are the swept parts of the old cones of the changed lock controller and lane map registers, with buffers that only they read, and the listed flops are its new registers, on leaves of the core clock tree"

# ECO TARGETS
# From the estimate in the specification's section lock controller section.
[[goal]]
figure = "cells_added"
max = 700

# ECO 2's goal, and what this ECO may add.
[[goal]]
figure = "placed_cells"
max = 22439

[[goal]]
figure = "cells_removed"
max = 250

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
