include = "signoff/rizhao_rx.limits.toml"
design = "design.json"

# The section's timing views, one a corner, as the layout writes them. An
# early run before all three exist may point the missing ones at another by -D.
[vars]
SECTION_LIB_SLOW = "build/rx_section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/rx_section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/rx_section/layout/rx_section_fast.lib"

[files]
synth = "build/rizhao_rx/synth/rizhao_rx.v"
def = "build/rizhao_rx/layout/final.def"
gds = "build/rizhao_rx/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rizhao_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rizhao_rx.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rx_section"
lef = "build/rx_section/layout/rx_section.lef"
gds = "build/rx_section/layout/final.gds"
lib = { slow = "$SECTION_LIB_SLOW", typical = "$SECTION_LIB_TYPICAL", fast = "$SECTION_LIB_FAST" }

# PORTS
# Budgets, drivers and loads for the ports and modes that the
# locked limits leave out. Scan pins take the west-edge budget in func, and
# in shift every data pin is timed on scan_clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "lane_rst_n_*"]
modes = ["func"]
reason = "block and lane resets, released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "lane_rst_n_*"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the raw resets, which the tester holds inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"
