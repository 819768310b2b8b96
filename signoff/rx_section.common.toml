# MODES
[[mode]]
name = "func"
sdc = ["constraints/rx_section.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_section.shift.sdc"]

# EXTRA BENCH
# The partition alone at its own ports, for what the top's pins cannot show:
# the pair handshake, px_valid after a loss and the first pair of a line.
[[extra_bench]]
top = "rx_section_tb"
files = ["$SECTION_TB/cells/sg13g2_mux2_2.sv", "$SECTION_TB/cells/sg13g2_slgcp_1.sv",
         "$SECTION_TB/rizhao_tb_pkg.sv", "$SECTION_TB/section/rx_section_tb.sv"]
plusargs = ["+seed=1"]

# MACROS
# The bench runs the section inside the top, whose banks need the SRAM model.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORT BUDGETS
# The section's share of the paths it has with the top. Core-clock inputs
# arrive at half the period, outputs leave 60% of it (5.0 ns) to the top, and
# sec_lock keeps the top pin's 3.3 ns plus 0.5 ns for the route there.
[[timing.port]]
name = "lane_data_*"
modes = ["func"]
input_ns = [2.2, 6.133]
against = "pin"
load_ff = 10

[[timing.port]]
name = "px_ready"
modes = ["func"]
input_ns = [0.0, 4.167]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.167]

[[timing.port]]
name = "px_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sec_lock"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.167]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# In shift every data pin, scan or functional, is timed on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*_clk*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray", "u_eb_read*.rd_gray"]
reason = "elastic buffer Gray pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_comma_align.locked"]
reason = "word lock of each lane into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*"]
reason = "elastic buffer entries, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lane_rst_n_*"]
modes = ["func"]
reason = "block and lane resets, released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the raw block reset, which the tester holds inactive while shifting; the lane resets reach no flop there"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane clock domain into the core domain; they hold data for half a scan_clk period and feed only the next scan input"

[[allow]]
what = "unread_input"
names = ["cfg_width[0]", "cfg_width[1]"]
reason = "the committed width is a multiple of 8 (the top refuses any other value), so bits 1 and 0 are always zero and the packer's word counts never use them"

# The partition draws no TopMetal1 or TopMetal2, which belong to the top's
# grid, so the kit's global TopMetal densities can only be met at the top.
# Density is checked there, with this layout and its fill merged in.
[decks]
density = false
