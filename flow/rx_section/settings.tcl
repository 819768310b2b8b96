# STAGES
set stages {floorplan pins scan_swap pdn place cts global_route detail_route final abstract}

# OUTLINE
# Fixed at RTL freeze from the first synthesis (58% starting utilization).
set die_area {0 0 1191.36 680.40}
set core_area {4.80 7.56 1186.56 672.84}
set utilization 0.58

# LIBRARIES
set sram_cells {}
set block_lefs {}
set block_libs {}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal4
set supply_pin_layer Metal5

# PINS
set edge_pin_layer Metal4                ;# north and south edges
set side_pin_layer Metal3                ;# east and west edges
set lane_pin_pitch 2.4
set interface_pin_pitch 4.8

# SCAN
set scan_chain_ports {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
}

# PLACEMENT
set place_density 0.70
set place_setup_repair 1
set capture_region_width 76.8
# Nine rows: at seven, hold repair found no room left in the fence for the
# lane data's delay cells, which the shift mode's port hold needs.
set capture_region_height 34.02
# Every register lies within 150 um of a spare group's cells. The groups
# are picked 10 um inside that, for the legalizer's spread.
set spare_radius 140.0
set spare_congested {}                  ;# no overflow in the partition's global route

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The root buffer also starts the tree behind each clock gate, where a
# buf_16 drove three or four leaves of a gate's 22 registers: 129 such
# roots drew 1.1 mW of the partition's 5.4 mW clock network. A buf_8 drives
# those and the core clock pin's trunk.
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
# The registers behind one clock gate (median 22) span about 250 um, so at a
# diameter of 60 um a leaf took three of them and the tree had 1,655 cells.
# At 120 um a leaf takes six, and the tree half as many cells.
set clock_cluster_diameter 120
set hold_margin 0.1
# Power recovery on global routes keeps this much setup slack. Extraction
# read up to 0.1 ns worse than the global routes, and the partition's target
# is 0.1 ns at the slow corner. At 0.3 ns the recovery of one layout only
# sized cells down, with no buffer taken out and 21,950 cells placed; at
# 0.2 ns it took out 574 buffers, for 21,494.
set recover_setup_margin 0.2
# An ECO's repair on the routed partition aims at the same margin.
set eco_setup_margin 0.2
# ECO 4's new gates read deskew words from across the partition on long
# wires, and the fill's estimate took 0.67 ns of setup from the weakest of
# their drivers, whose slew reached 1.2 ns. Its repair holds the slew on
# the nets that reach its cells, and so does ECO 5's, whose gates read the
# same words.
set eco4_max_transition 0.5
set eco5_max_transition 0.5

# REPAIR CORNERS
# From global route on, hold is repaired at the fast corner too, where the
# shift mode's port paths are shortest.
set hold_corners {fast}
proc block_libs_at {corner} {
    return {}
}

# GLOBAL ROUTE
# Metal2 carries the pin access under the Metal1 rails and is kept the
# emptiest. Without signals on Metal5, Metal3 keeps the light cut of the
# layers above it.
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# TEST MODES
set test_mode_sdc_files {shift constraints/rx_section.shift.sdc}
