set stage cts
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Options that only the router's own tree builder, repair and legalizer know
# come from the hook that TREE_HOOK names.
set tree_options {}
set scan_tree_options {}
set setup_repair_options {}
if {[info exists ::env(TREE_HOOK)]} {
    source $::env(TREE_HOOK)
}

# SCAN CLOCK NET
# scan_clk is a clock in shift alone, so placement buffered it as a data
# net across the die. Those buffers are taken off, and a tree is built on
# the net after the core tree.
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

# CLOCK TREE
# One tree from the core clock mux reaches the 16 SRAMs, the top registers
# and the partitions' core_clk pins. This stage reads a copy of the
# partition's view whose clock tree path is the mean latency of all the
# partition's sinks, so each partition branch is tapped that much earlier.
# The SRAM views have no clock tree path, so no SRAM is tapped early.
set_dont_touch [get_cells u_core_clk_mux.u_mux]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options

# LANE CLOCKS
# Each lane clock port drives its one partition pin through the clock
# buffer fixed below that pin. The tree builder still puts a root buffer in
# front of it, which comes out again. remove_buffers keeps buffers on ports,
# so the nets are joined by hand.
set lane_roots 0
for {set lane 0} {$lane < 16} {incr lane} {
    set port_net [[$block findBTerm lane_clk_$lane] getNet]
    foreach iterm [$port_net getITerms] {
        set root [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf* [$root getName]]} {
            continue
        }
        set out_net [[$root findITerm X] getNet]
        foreach load [$out_net getITerms] {
            set port_buffer [$load getInst]
            if {$port_buffer ne $root} {
                $port_buffer setDoNotTouch 0
                $load disconnect
                $load connect $port_net
                $port_buffer setDoNotTouch 1
            }
        }
        odb::dbInst_destroy $root
        odb::dbNet_destroy $out_net
        incr lane_roots
    }
}
puts "lane clocks: $lane_roots root buffers taken off"

# SCAN CLOCK TREE
# Built in the shift mode, from the port to the core clock mux. The tree
# builder would size the core tree behind the mux again as part of this one,
# so the core tree's cells are kept as they are. The first named mode takes
# over the default one.
foreach {mode sdc_file} $test_mode_sdc_files {
    read_sdc -mode $mode $sdc_file
    define_scene ${mode}_$corner -mode $mode -liberty $scene_libraries
}
set_mode shift
set_dont_touch [get_cells clkbuf*]
clock_tree_synthesis -clk_nets [get_nets scan_clk] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}$scan_tree_options

# PARTITION SCAN CLOCK PINS
# A partition's scan_clk pin joins the leaf net that drives its core_clk
# pin, one pin pitch away. The partition was signed off in shift with both
# pins clocked at once, and the flat shift timing holds only if the top
# keeps them so at every corner.
for {set section 0} {$section < 4} {incr section} {
    set partition [$block findInst u_section$section]
    set core_net [[$partition findITerm core_clk] getNet]
    set scan_term [$partition findITerm scan_clk]
    if {[$scan_term getNet] ne $core_net} {
        $scan_term disconnect
        $scan_term connect $core_net
    }
    puts "scan clock: u_section$section/scan_clk on [$core_net getName]"
}

# TREES KEPT
# Later repair moved tree buffers by up to 300 um and left core_clk with
# 0.95 ns of skew. The trees' buffers and the clock gates keep their cells
# and places from here on.
set_dont_touch [get_cells clkbuf*]
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]
            || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
set ::repair_corners 1
set_mode func
source $flow_dir/modes.tcl

# PORT BUFFERS KEPT
# Setup repair took the buffers off two configuration inputs, which left
# those ports on logic. The reset pin's buffer stays too.
keep_port_buffers

# RESET BUFFERS
# Placement left the buffers behind the reset bypass muxes as chains 52 deep
# (1,666 buffers for 2,818 reset pins), which met the functional recovery
# from the synchronizers but put the raw reset over 8 ns from the rst_n pin
# in test mode. Every buffer that feeds reset pins alone is taken off, and
# repair_design buffers the nets again as trees.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]} {
        set reset_buffer([$inst getName]) 1
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach name [array names reset_buffer] {
        set inst [$block findInst $name]
        set only_resets 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[info exists reset_buffer([$load getName])]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "RESET_B"} {
                set only_resets 0
                break
            }
        }
        if {!$only_resets} {
            unset reset_buffer($name)
            set changed 1
        }
    }
}
set reset_buffers [array names reset_buffer]
puts "reset buffers: [llength $reset_buffers] taken off"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}

# REPAIR
# Hold repair pads every SRAM input behind its input register.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/$design/stages/clock_tree.tcl

# REPORTS
source $flow_dir/scene_report.tcl
report_design_area

save_stage
