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
# Test mode: the clock muxes select scan_clk and the reset synchronizers pass
# the raw block reset.
set_case_analysis 1 [get_ports test_mode]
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
# The mean arrival is taken at the one register nearest it at every corner,
# which is a different register when the block is read flat with its
# partitions, up to 0.1 ns later in shift. The outputs keep that allowance in
# their hold budget.
set_output_delay {*}$scan -min -0.1 [all_outputs]

# RESETS AND SCAN ENABLE
# The tester holds rst_n high while it shifts and moves it and scan_en only
# while scan_clk is low, so both are timed as tester inputs launched from
# the falling edge, with the scan pins' budget of 10 ns, and the resets'
# recovery and removal are checked against scan_clk at every flop. The
# functional mode's 6.0 ns crossing bound does not apply to a pin that the
# tester holds. scan_en is not held either, so this one mode times the shift
# and the capture cycles alike. The partitions take their share of both
# from 4.0 ns after this budget. In test mode the lane resets from the PHYs
# reach no flop.
set_input_delay {*}$scan -clock_fall -max 10.0 [get_ports {rst_n scan_en lane_rst_n_*}]
set_input_delay {*}$scan -clock_fall -min 0.0 [get_ports {rst_n scan_en lane_rst_n_*}]
