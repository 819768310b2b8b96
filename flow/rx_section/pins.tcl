# LANES
# Each lane's pins sit at the middle of its quarter of the south edge, with
# the clock between the two halves of the data word so that the data wires
# to the capture register stay alike.
for {set lane 0} {$lane < 4} {incr lane} {
    set data [ports_like lane_data_${lane}*]
    set lane_ports [concat [list lane_rst_n_$lane] [lrange $data 0 9] [list lane_clk_$lane] [lrange $data 10 19]]
    set centre [expr {$die_width * (2 * $lane + 1) / 8.0}]
    set start [expr {$centre - ([llength $lane_ports] - 1) / 2.0 * $lane_pin_pitch}]
    place_edge_row $lane_ports $start $lane_pin_pitch south
}
place_edge_row [list sec_lock] [expr {$die_width / 2.0}] 0 south

# TOP INTERFACE
# Reset, scan and test ports take the west end of the north edge, nearest
# the top's own pins for them on its west edge, and away from the 40 um
# channels that the east and west edges face at the top.
set scan_ports [concat [ports_like rst_n] [ports_like test_mode] [ports_like scan_en] \
    [ports_like scan_in*] [ports_like scan_out*]]
set x [place_edge_row $scan_ports 20.0 $interface_pin_pitch north]

# The pitch closes up where the edge is short, to keep every group on its side.
proc fitting_pitch {count space} {
    global interface_pin_pitch
    return [expr {min($interface_pin_pitch, $space / ($count + 1))}]
}

set control_ports [concat [ports_like cfg_width*] [ports_like cfg_byte_mode] [ports_like cfg_lane_map*] \
    [ports_like stat_state*] [ports_like stat_lane_lock*]]
set middle [expr {$die_width / 2.0}]
set pitch [fitting_pitch [llength $control_ports] [expr {$middle - $x}]]
place_edge_row $control_ports [expr {$middle - [llength $control_ports] * $pitch}] $pitch north

# scan_clk stands beside core_clk, since the top drives both from one leaf of
# its core tree.
place_edge_row [list core_clk scan_clk] $middle $interface_pin_pitch north

set pixel_ports [concat [ports_like px_ready] [ports_like px_valid] [ports_like px_line_start] \
    [ports_like px_frame_start] [ports_like px_data*]]
set pitch [fitting_pitch [llength $pixel_ports] [expr {$die_width - 10.0 - $middle}]]
place_edge_row $pixel_ports [expr {$middle + 2 * $pitch}] $pitch north
