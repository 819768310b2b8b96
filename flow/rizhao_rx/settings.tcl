# STAGES
set stages {floorplan macros pins scan_swap pdn place}

# OUTLINE
set utilization 0.52
set aspect_ratio [expr {2210.0 / 4860.0}]
set core_margin_x 9.6
set core_margin_y 11.34

# LIBRARIES
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_lefs [list $::env(PARTITION_DIR)/rx_section.lef]
set block_libs [list $::env(PARTITION_DIR)/rx_section_slow.lib]

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal2

# MACROS
set partition_cell rx_section
set partition_channel 40.0
set partition_halo 5.0
set sram_column_gap 120.0
set sram_logic_channel 80.0
set sram_back_gap 20.0
set sram_halo 10.0

# PINS
set edge_pin_layer Metal4                ;# north and south edges
set side_pin_layer Metal3                ;# east and west edges
set interface_pin_pitch 4.8
set side_pin_pitch 4.2

# SCAN
set scan_chain_ports {
    {scan_in[16] scan_out[16]}
    {scan_in[17] scan_out[17]}
    {scan_in[18] scan_out[18]}
}

# PLACEMENT
set place_density 0.60
