# CLOCKS
# In shift the top's clock mux drives the core_clk pin from scan_clk, so the
# one scan clock enters on both pins.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Test mode: every lane clock mux selects scan_clk and the reset synchronizers
# pass the raw block reset.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {core_clk scan_clk lane_clk_*}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {lane_data_* lane_rst_n_* rst_n scan_en test_mode scan_in px_ready cfg_*}]
set_load 0.010 [get_ports lane_data_*]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The tester drives and samples the functional pins on scan_clk as well, with
# the same budget as the scan pins.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in lane_data_* px_ready cfg_*}]
set_input_delay {*}$scan -min 0.0 [get_ports {px_ready cfg_*}]
# The top times its pins against the mean arrival over its own registers and
# the partitions'. In shift the lane domains run behind the core domains, so
# that mean comes up to 0.1 ns ahead of this partition's own. The tester pins
# that pass through the top keep that allowance in their hold budget here.
set_input_delay {*}$scan -min -0.1 [get_ports {scan_in lane_data_*}]
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# RESETS AND SCAN ENABLE
# The tester holds rst_n high while it shifts and moves it and scan_en only
# while scan_clk is low, so both are timed as tester inputs launched from
# the falling edge, with the scan pins' budget of 10 ns. The functional
# mode's 6.0 ns crossing bound does not apply to a pin that the tester
# holds. scan_en is not held either, so this one mode times the shift and
# the capture cycles alike. Both nets cross the top to every partition,
# which took up to 3.2 ns in the flat shift timing of the top, so this
# level's share starts 4.0 ns after the tester's budget. In test mode the
# lane resets from the PHYs reach no flop.
set_input_delay {*}$scan -clock_fall -max 14.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$scan -clock_fall -min 0.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$scan -clock_fall -max 10.0 [get_ports lane_rst_n_*]
set_input_delay {*}$scan -clock_fall -min 0.0 [get_ports lane_rst_n_*]
