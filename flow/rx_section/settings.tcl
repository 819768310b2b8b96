# STAGES
set stages {floorplan pins scan_swap pdn place abstract}

# OUTLINE
set utilization 0.58
set aspect_ratio [expr {620.0 / 1100.0}]
set core_margin_x 4.8
set core_margin_y 7.56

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
set capture_region_width 76.8
set capture_region_height 26.46
