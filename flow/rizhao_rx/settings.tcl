# STAGES
set stages {floorplan macros pins scan_swap pdn place groute cts route eco final}

# OUTLINE
# Fixed at RTL freeze from the first synthesis (52%, 2.19:1 starting utilization).
set die_area {0 0 5027.04 2298.24}
set core_area {9.60 11.34 5017.44 2286.90}
set utilization 0.52

# LIBRARIES
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_lefs [list $::env(PARTITION_DIR)/rx_section.lef]
proc block_libs_at {corner} {
    return [list $::env(PARTITION_DIR)/rx_section_$corner.lib]
}
set block_libs [block_libs_at [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
# The tree is built against a copy of the partition's view whose clock tree
# path is the mean latency of the partition's sinks.
if {[info exists stage] && $stage eq "cts"} {
    set block_libs [list $::env(LAYOUT_DIR)/rx_section_slow_tree.lib]
}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal2
# Metal3 keeps a smaller reserve than in the partition: the band below the
# array carries the sections' pairs along its length, and the detailed
# router still finishes clean in seconds.
set routing_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set gap_metal2_adjustment 0.3            ;# in the column gaps, which hold no logic

# MACROS
set partition_cell rx_section
set partition_channel 40.0
set partition_halo 5.0
# At 120 um the middle column gap stayed at its limit, some 300 nets across
# each row of the array. The extra room comes from the flanks, which are
# over 900 um wide.
set sram_column_gap 160.0
# The middle gap is wider. At 160 um it held about 400 of the 1,370
# overflowed gcells of the routing stage's global route, and at 280 um that
# route's overflow fell by a third, from the flanks' spare width.
set sram_middle_gap 280.0
# The logic channels carry every section's write data along the array to
# each bank's write multiplexer, besides the banks' own buses. At 80 um they
# held two thirds of the routing stage's overflowed gcells. At 110 um the
# bands above and below the array give up 30 um each.
set sram_logic_channel 110.0
set sram_back_gap 20.0
set sram_halo 10.0

# PORT BUFFERS
# A lane's data and reset pins stand 2.4 um apart, the width of a buf_2, so
# those buffers abut in the lower row of the band and the clock buffer takes
# the row above. The clearance, three horizontal track pitches, keeps the
# upper row's rail and its supply vias off the partitions' pin edge.
set port_buffer_rows 2
set port_buffer_clearance 1.26
set lane_data_buffer sg13g2_buf_2
set lane_clock_buffer sg13g2_buf_4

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
# Setup is first repaired behind the clock tree. Repair on the placement,
# with ideal clocks, chased the reset paths that the tree stage buffers again
# as trees and put in some 4,400 buffers, where the layout without it placed
# 1,700 fewer cells, overflowed less and ended with more setup slack.
set place_setup_repair 0
set write_mux_offset 6                  ;# rows between the array's halo and the multiplexers
set write_mux_rows 16
# Every register lies within 150 um of a spare group's cells. The groups
# are picked 20 um inside that: at 10 um, the legalizer took the cells of
# the groups at the array's pin edges, whose rows the bank registers fill,
# far enough to leave seven registers up to 160 um away. The global route
# is most crowded in the middle of the bands above and below the array
# (design review R9), so a group there counts for less.
set spare_radius 130.0
set spare_congested {
    {1100.0 640.0 3900.0 937.0}
    {1100.0 2057.0 3900.0 2298.0}
}

# FILL REGIONS
# The flanks beside the array hold almost no logic, and their filler cells
# leave the die's Activ under the kit's 35%. Rows are left out there, so that
# the fill stage can draw Activ and GatPoly fill in their place.
set fill_regions {
    {260.0 760.0 770.0 2240.0}
    {4260.0 760.0 4960.0 2240.0}
}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# The bank registers stand about 20 um apart along the pin edges, so leaf
# clusters of 60 um held 3.5 sinks on average, and 820 leaf buffers drew
# 3.6 mW. At 120 um a leaf takes about twice as many.
set clock_cluster_diameter 120
set insertion_limit 5.1
set skew_limit 0.7

# REPAIR
# Hold is repaired at the fast corner too, where the SRAM enables were left
# with no margin when only the slow corner was repaired. A margin of 0.15 ns
# at both corners cost the read paths into the crossbar 0.25 ns of setup
# at the slow corner and missed by 0.10 ns once extracted.
set hold_corners {fast}
set hold_margin 0.1
# Setup is repaired with a margin, because the extracted layout reads up to
# 0.3 ns worse than the global routes on the configuration input paths.
set setup_margin 0.2
# Power recovery on global routes keeps more, for the same reason and for
# the configuration inputs, which ECO 1 loads further.
set recover_setup_margin 0.35
# The repairs on the routed top aim at 0.2 ns: sign-off's extraction read
# the long write data paths about 0.06 ns slower than the flow's (0.077 ns
# against 0.14 ns from b_data_q[202] to bank 12), and the goal is 0.1 ns.
set eco_setup_margin 0.2
set eco_hold_margin 0.05

# TEST MODES
set test_mode_sdc_files {shift constraints/rizhao_rx.shift.sdc}

# ROUTING AND FILL
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
