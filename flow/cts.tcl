set stage cts
source [file dirname [info script]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# SCAN INPUT BUFFERS
# The scan inputs were joined to their chains after the port buffers were
# placed, so they get theirs now. Each is a delay cell, kept through repair.
# A chain's first flop sits in a lane domain, whose scan_clk arrives up to
# 0.2 ns after the tree's mean, from which the port's budget counts, and the
# extracted fast corner left that hold check 0.05 ns short behind a buf_2.
# In shift the port's setup has over 25 ns to spare.
foreach chain $scan_chain_ports {
    set port [lindex $chain 0]
    set name [string map {[ _ ] {}} $port]
    set port_net [[$block findBTerm $port] getNet]
    insert_buffer -net [$port_net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name ${name}_buffer -net_name ${name}_buffered

    # The new cell's name carries a number after the one given, so it is
    # found as the port net's one load.
    set loads [$port_net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]} {
        error "$port: no single delay cell on the port net"
    }
    [[lindex $loads 0] getInst] setDoNotTouch 1
}

# SCAN CLOCK NET
# scan_clk is a clock in shift alone, so it got a port buffer and repair
# buffers as a data net. They are taken off here, and a tree is built on the
# net after the functional trees.
set port_net [[$block findBTerm scan_clk] getNet]
set buffers 0
while {1} {
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        break
    }
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr buffers
}
puts "scan clock: $buffers buffers taken off"

# CLOCK TREES
# One tree per clock source: core_clk from its pin, each lane clock from the
# output of its clock mux. The fanout limit of 8 binds the clock nets too, so
# leaf clusters hold 8 sinks at most. The clock muxes of the RTL keep their
# cells. Options that only the router's own tree builder knows come from the
# hook that TREE_HOOK names.
foreach inst [get_cells -hierarchical *u_clk_mux.u_mux] {
    set_dont_touch $inst
}
set tree_options {}
set scan_tree_options {}
if {[info exists ::env(TREE_HOOK)]} {
    source $::env(TREE_HOOK)
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options

# SCAN CLOCK TREE
# Built in the shift mode, to the lane clock muxes, so that the lane domains
# shift with about the latency of the core tree. The first named mode takes
# over the default one.
set liberty_file $platform_dir/lib/sg13g2_stdcell_$corner_tag.lib
foreach {mode sdc_file} $test_mode_sdc_files {
    read_sdc -mode $mode $sdc_file
    define_scene ${mode}_$corner -mode $mode -liberty $liberty_file
}
set_mode shift
clock_tree_synthesis -clk_nets [get_nets scan_clk] -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}$scan_tree_options
detailed_placement

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again now that the trees exist, so the port
# delays count from each clock's mean sink arrival.
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $liberty_file
read_sdc -mode func $::env(SDC_FILE)
foreach {mode sdc_file} $test_mode_sdc_files {
    read_sdc -mode $mode $sdc_file
}
foreach mode [concat func [dict keys $test_mode_sdc_files]] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# PORT BUFFERS KEPT
# Setup repair once took the buffer off a lane reset pin, which left the
# port on logic.
keep_port_buffers

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage
