# FROZEN
# Every ECO top starts from the base top's final layout and keeps its ports,
# pin shapes and order, outline, placement and clock tree. ECO 2 and ECO 3
# change the partition alone, so their tops are ECO 1's, cell for cell.
[frozen]
start = "build/rizhao_rx/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old cones of the four changed read-data registers lose the gates that
# nothing else reads, and the eight new flops join the core clock tree's
# leaves; every other start cell stays where it was.
except = [
    "_17925_",
    "_17949_",
    "_17952_",
    "_17954_",
    "_17958_",
    "_17959_",
    "_17960_",
    "_17961_",
    "_17962_",
    "_17989_",
    "_17990_",
    "_17993_",
    "_17994_",
    "_17995_",
    "_17996_",
    "_18002_",
    "_18003_",
    "_18004_",
    "_18005_",
    "_18008_",
    "_18009_",
    "_18010_",
    "_18011_",
    "_18012_",
    "_18013_",
    "_18014_",
    "_18015_",
    "_18016_",
    "_18018_",
    "_18019_",
    "_18020_",
    "_18021_",
    "_18022_",
    "_18023_",
    "_18024_",
    "_18025_",
    "_18026_",
    "_18027_",
    "_18028_",
    "_18029_",
    "_18030_",
    "_18031_",
    "u_cfg_decoder.live_q[0]$_DFF_PP0_",
    "u_cfg_decoder.live_q[1]$_DFF_PP0_",
    "u_cfg_decoder.live_q[2]$_DFF_PP0_",
    "u_cfg_decoder.live_q[3]$_DFF_PP0_",
    "u_cfg_decoder.lost_q[0]$_DFF_PP0_",
    "u_cfg_decoder.lost_q[1]$_DFF_PP0_",
    "u_cfg_decoder.lost_q[2]$_DFF_PP0_",
    "u_cfg_decoder.lost_q[3]$_DFF_PP0_",
]
reason = "ECO 1 adds the LOST register on the routed base top, and ECO 2 keeps that top: the listed gates are the swept parts of the old cones of cfg_out_data[3:0], and the listed flops are its eight new registers, on leaves of the core clock tree"

# ECO TARGETS
# From the estimate of ECO 1 in the specification's configuration section.
# ECO 2 adds nothing at the top.
[[goal]]
figure = "cells_added"
max = 350

# The base top's count, and what the ECO may add.
[[goal]]
figure = "placed_cells"
max = 23167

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
max = 700
