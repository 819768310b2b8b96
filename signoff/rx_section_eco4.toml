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
    "eco3__12123_",
    "eco3__12125_",
    "eco3__12127_",
    "eco3__12128_",
    "eco3__12132_",
    "eco3__12133_",
    "eco3__12134_",
    "eco3__12135_",
    "eco3__12138_",
    "eco3__13017_",
    "eco3__13452_",
    "eco3__14510_",
    "eco3__14517_",
    "eco3__14614_",
    "eco3__14718_",
    "eco3__14721_",
    "eco3__14917_",
    "eco3__15059_",
    "eco3__16657_",
    "eco3__16658_",
    "eco3__16659_",
    "eco3__16660_",
    "eco3__16661_",
    "eco3__16662_",
    "eco3__16663_",
    "eco3__16664_",
    "eco3__16665_",
    "eco3__16666_",
    "eco3__16667_",
    "eco3__16668_",
    "eco3__16670_",
    "eco3__16671_",
    "eco3__16672_",
    "eco3__16673_",
    "eco3__16674_",
    "eco3__16675_",
    "eco3__16676_",
    "eco3__16677_",
    "eco3__16678_",
    "eco3__16679_",
    "eco3__16680_",
    "eco3__16681_",
    "eco3__16682_",
    "eco3__16683_",
    "eco3__16684_",
    "eco3__16685_",
    "eco3__16686_",
    "eco3__16687_",
    "eco3__16688_",
    "eco3__16690_",
    "eco3__16691_",
    "eco3__16692_",
    "eco3__16693_",
    "eco3__16694_",
    "eco3__16695_",
    "eco3__16696_",
    "eco3__16697_",
    "eco3__16698_",
    "eco3__16699_",
    "eco3__16700_",
    "eco3__16701_",
    "eco3__16702_",
    "eco3__16703_",
    "eco3__16704_",
    "eco3__16706_",
    "eco3__16708_",
    "eco3__16709_",
    "eco3__16710_",
    "eco3__16711_",
    "eco3__16712_",
    "eco3__16713_",
    "eco3__16714_",
    "eco3__16715_",
    "eco3__16716_",
    "eco3__16717_",
    "eco3__16718_",
    "eco3__16719_",
    "eco3__16720_",
    "eco3__16721_",
    "eco3__16722_",
    "eco3__16723_",
    "eco3__16724_",
    "eco3__16725_",
    "eco3__16726_",
    "eco3__16892_",
    "eco3__16893_",
    "eco3__16894_",
    "eco3__16895_",
    "eco3__16896_",
    "eco3__16897_",
    "eco3__16898_",
    "eco3__16899_",
    "eco3__16900_",
    "eco3__16901_",
    "eco3__16902_",
    "eco3__16903_",
    "eco3__16904_",
    "eco3__16905_",
    "eco3__16906_",
    "eco3__16907_",
    "eco3__16908_",
    "eco3__23047_",
    "eco3__23048_",
    "eco3__23049_",
    "eco3__23050_",
    "eco3__23051_",
    "eco3__23057_",
    "eco3__23058_",
    "eco3__23059_",
    "eco3__23060_",
    "eco3__23061_",
    "eco3__23062_",
    "eco3__23063_",
    "eco3__23064_",
    "eco3__23065_",
    "eco3__23068_",
    "eco3__23069_",
    "eco3__23070_",
    "eco3__23071_",
    "eco3__23072_",
    "eco3__23073_",
    "eco3__23074_",
    "eco3__23075_",
    "eco3__23076_",
    "eco3__23077_",
    "eco3__23094_",
    "eco3__23095_",
    "eco3__23096_",
    "eco3__23097_",
    "eco3__23098_",
    "eco3__23099_",
    "eco3__23100_",
    "eco3__23101_",
    "eco3__23102_",
    "eco3__23103_",
    "eco3__23104_",
    "eco3__23105_",
    "eco3__23106_",
    "eco3__23107_",
    "eco3__23108_",
    "eco3__23109_",
    "eco3__23110_",
    "eco3__23311_",
    "eco3__23312_",
    "eco3__23313_",
    "eco3__23314_",
    "eco3__23315_",
    "eco3__23316_",
    "eco3__23317_",
    "eco3__23318_",
    "eco3__23319_",
    "eco3__23320_",
    "eco3__23321_",
    "eco3__23322_",
    "eco3__23323_",
    "eco3__23324_",
    "eco3__23325_",
    "eco3__23326_",
    "eco3__23327_",
    "eco3__23328_",
    "eco3__23329_",
    "eco3__23330_",
    "eco3__23331_",
    "eco3__23332_",
    "eco3__23333_",
    "eco3__23334_",
    "eco3__23335_",
    "eco3__23336_",
    "eco3__23337_",
    "eco3__23338_",
    "eco3__23339_",
    "eco3__23340_",
    "eco3__23341_",
    "eco3__23342_",
    "eco3__23343_",
    "eco3__23344_",
    "eco3__23345_",
    "eco3__23346_",
    "eco3__23347_",
    "eco3__23348_",
    "eco3__23349_",
    "eco3__23350_",
    "eco3__23351_",
    "eco3__23352_",
    "eco3__23718_",
    "eco3__23719_",
    "eco3__23819_",
    "eco3__23820_",
    "eco3__23878_",
    "eco3__23879_",
    "u_lock_ctrl.gap[12]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[13]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[14]$_DFFE_PP0P_",
    "u_lock_ctrl.gap[15]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[12]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[13]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[14]$_DFFE_PP0P_",
    "u_lock_ctrl.last_gap[15]$_DFFE_PP0P_",
    "u_lock_ctrl.long_gap$_DFFE_PP1P_",
]
reason = "ECO 4 widens the lock controller's marker gaps to 16 bits and makes its check on K symbols after a marker need all four lanes, in ECO 3's routed partition: the listed gates are the swept parts of the old cones of the changed lock controller and lane map registers, with buffers that only they read, and the listed flops are its new gap bits and gap compare flag, on leaves of the core clock tree"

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
