# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
for {set lane 0} {$lane < 4} {incr lane} {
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
# Functional mode: the lane clock muxes pass the lane clocks, the reset
# synchronizers drive their domains and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {core_clk scan_clk lane_clk_*}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {lane_data_* lane_rst_n_* rst_n scan_en test_mode scan_in px_ready cfg_*}]
set_load 0.010 [get_ports lane_data_*]
set_load 0.020 [all_outputs]

# LANE INTERFACE
# Center-aligned SDR words, 2.2 ns setup and hold at the pins, timed against
# each lane's own clock pin.
for {set lane 0} {$lane < 4} {incr lane} {
    set_input_delay -clock lane_clk_$lane -max 6.133 [get_ports lane_data_$lane]
    set_input_delay -clock lane_clk_$lane -min 2.2 [get_ports lane_data_$lane]
}

# CORE INTERFACE
# The partition's share of each core-clock path to the top: inputs arrive at
# half the period, outputs leave from flops with 60% of the period (5.0 ns)
# left for the top's logic and wires. sec_lock runs almost straight to a top
# pin, so it keeps the top's 3.3 ns plus 0.5 ns for that route.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4.167 [get_ports {px_ready cfg_*}]
set_input_delay {*}$core -min 0.0 [get_ports {px_ready cfg_*}]
set_output_delay {*}$core -max 5.0 [get_ports {px_data px_valid px_line_start px_frame_start stat_*}]
set_output_delay {*}$core -min 0.0 [get_ports {px_data px_valid px_line_start px_frame_start stat_*}]
set_output_delay {*}$core -max 3.8 [get_ports sec_lock]
set_output_delay {*}$core -min 0.0 [get_ports sec_lock]

# SCAN PINS
# With scan_en low the chain ends carry only the last flop of each chain, so
# the scan pins keep the interface budgets on core_clk.
set_input_delay {*}$core -max 4.167 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 5.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# ELASTIC BUFFER POINTERS
# Gray pointer bits into the first synchronizer stage, both directions. The
# 4.0 ns bound is under half the period, so clock skew cannot let the second
# stage see two increments at once.
set_max_delay -ignore_clock_latency 4.0 -to [get_pins {*u_wptr_sync.meta*/D *u_rptr_sync.meta*/D}]
set_false_path -hold -to [get_pins {*u_wptr_sync.meta*/D *u_rptr_sync.meta*/D}]

# ELASTIC BUFFER WORDS AND LOCK STATUS
# Buffer entries are read only after the write pointer that covers them has
# passed the synchronizer, so they are stable when the core domain samples
# them. Word lock enters the core domain through its own synchronizer.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks lane_clk_*] -to [get_pins {u_eb_read*.word[*/D}]
set_false_path -hold -from [get_clocks lane_clk_*] -to [get_pins {u_eb_read*.word[*/D}]
set_max_delay -ignore_clock_latency 6.0 -to [get_pins *u_lock_sync.meta*/D]
set_false_path -hold -to [get_pins *u_lock_sync.meta*/D]

# ASYNCHRONOUS RESETS
# rst_n and lane_rst_n_* assert at any time and are released through the
# reset synchronizers of each domain.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n lane_rst_n_*}]
set_false_path -hold -from [get_ports {rst_n lane_rst_n_*}]
