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
lef = "$SECTION_LEF"
gds = "$SECTION_GDS"
report = "$SECTION_REPORT"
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
# The partitions synchronize the resets themselves, and their own sign-off
# checks those chains; at the top a reset pin of a partition is the end.
[[crossing]]
scheme = "other"
from = ["rst_n", "lane_rst_n_*"]
to = ["u_section*.rst_n", "u_section*.lane_rst_n_*"]
modes = ["func"]
reason = "the block and lane resets end at the partitions' reset pins, behind which each partition's own reset synchronizers release them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_section*.scan_in"]
modes = ["func"]
reason = "with scan_en low in the functional mode the scan inputs reach only scan data pins, which no flop samples"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, released by the top's reset synchronizer in the core domain"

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

# DECKS
# AREA AND POWER TARGETS
# Release 1.3's sign-off power of the ECO top, the four partitions counted,
# was 132.82 mW; 134.0 mW allows 1% for the spare cells and for any decap,
# at the same workload. Setup slack is kept to 0.1 ns at the slow corner,
# so no margin goes for area. Each top sets its own cell count.
[[goal]]
figure = "power_mw"
max = 134.0

[[goal]]
figure = "setup_slack_ns"
min = 0.1

# The top is over 10,000 cells and 11 mm2, where the kit's extra rules take
# over an hour on one core. They are left out as a release of this size
# leaves them out; the partition's own run checks them on its layout.
[decks]
extra_rules = false
# The fill stage brings every layer of the die within the kit's global and
# local density rules, with the partitions' own fill merged in.
density = true
