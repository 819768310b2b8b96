# CLOCKS
# In shift only scan_clk runs. The core clock mux feeds it into the core tree
# and the sections' core_clk pins, and the sections' lane muxes select it too.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: the clock muxes select scan_clk, the reset synchronizers pass
# the raw resets and the flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The lane clocks are stopped in shift. Inside the sections they only reach
# the lane clock muxes, which the sections' own timing views do not show.
set_case_analysis 0 [get_ports lane_clk_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {core_clk scan_clk lane_clk_*}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {lane_data_* lane_rst_n_* rst_n scan_en test_mode scan_in cfg_in_data cfg_in_valid cfg_out_ready}]
set_load 0.010 [get_ports lane_data_*]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The tester drives and samples the functional pins on scan_clk as well, with
# the same budget as the scan pins.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in lane_data_* cfg_in_data cfg_in_valid cfg_out_ready}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in lane_data_* cfg_in_data cfg_in_valid cfg_out_ready}]
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# ASYNCHRONOUS RESETS
# The tester holds the resets inactive while shifting, but they still reach
# every flop through the synchronizer bypass, so they keep the same bound as
# in functional mode.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n lane_rst_n_*}]
set_false_path -hold -from [get_ports {rst_n lane_rst_n_*}]
