# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name lane_clk_$lane -period 8.333 [get_ports lane_clk_$lane]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode: the core clock mux passes core_clk, the reset
# synchronizers drive their domains and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {core_clk scan_clk lane_clk_*}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {lane_data_* lane_rst_n_* rst_n scan_en test_mode scan_in cfg_in_data cfg_in_valid cfg_out_ready}]
set_load 0.010 [get_ports lane_data_*]
set_load 0.020 [all_outputs]

# LANE INTERFACE
# Center-aligned SDR words, 2.2 ns setup and hold at the pins, timed against
# each lane's own clock pin.
for {set lane 0} {$lane < 16} {incr lane} {
    set_input_delay -clock lane_clk_$lane -max 6.133 [get_ports lane_data_$lane]
    set_input_delay -clock lane_clk_$lane -min 2.2 [get_ports lane_data_$lane]
}

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 3.75 [get_ports {pix_data pix_valid pix_line pix_frame}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_data pix_valid pix_line pix_frame}]
set_output_delay {*}$core -max 3.3 [get_ports sec_lock]
set_output_delay {*}$core -min 0.0 [get_ports sec_lock]
set_input_delay {*}$core -max 3.3 [get_ports {cfg_in_data cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_in_data cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core -max 3.3 [get_ports {cfg_in_ready cfg_out_data cfg_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_in_ready cfg_out_data cfg_out_valid}]

# SCAN PINS
# With scan_en low the chain ends carry only the last flop of each chain, so
# the scan pins take the budget of the other west-edge pins. Each scan input
# counts it against the clock of its chain's first flop. The partitions'
# chains 4s to 4s+3 begin in the lane domains of lanes 4s to 4s+3, so on
# core_clk they would be timed into asynchronous clocks. The lane clocks
# reach no register at this level, so, as for the lane data, the budget
# counts from the clock pin.
for {set chain 0} {$chain < 16} {incr chain} {
    set_input_delay -clock lane_clk_$chain -max 3.3 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock lane_clk_$chain -min 0.0 [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 3.3 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay {*}$core -max 3.3 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# ASYNCHRONOUS RESETS
# rst_n and lane_rst_n_* assert at any time and are released through the
# reset synchronizers of each domain, here and in the sections.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n lane_rst_n_*}]
set_false_path -hold -from [get_ports {rst_n lane_rst_n_*}]
