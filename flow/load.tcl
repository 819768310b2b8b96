set design $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/$design/settings.tcl

set_thread_count 4

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Stages time the slow corner. A timing view is written in a session of its
# own, with CORNER naming the one corner that it loads.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_cells {
    read_lef $sram_dir/lef/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# Libraries of one corner, read and listed for the scenes of that corner.
proc corner_libraries {corner libs} {
    global platform_dir sram_dir sram_cells
    set tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $platform_dir/lib/sg13g2_stdcell_$tag.lib]
    foreach macro $sram_cells {
        lappend files $sram_dir/lib/${macro}_$sram_tag.lib
    }
    foreach file [concat $files $libs] {
        read_liberty $file
    }
    return [concat $files $libs]
}
set scene_libraries [corner_libraries $corner $block_libs]

# A stage that built a tree in a test mode already has that mode's scene.
proc add_scene {name mode libraries} {
    if {$name ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene $name -mode $mode -liberty $libraries
    }
}

# DESIGN
# Stages are numbered in the order that the level's settings give, and each
# one starts from the database of the stage before it.
set stage_index [lsearch -exact $stages $stage]
if {$stage_index < 0} {
    error "stage $stage is not a stage of $design"
}
proc stage_file {index} {
    global layout_dir stages
    return $layout_dir/[expr {$index + 1}]_[lindex $stages $index]
}
if {$stage_index == 0} {
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db [stage_file [expr {$stage_index - 1}]].odb
}

# CONSTRAINTS
# Stages behind the clock tree set clock_tree_built first, so that the port
# budgets count from the tree's mean arrival. Those that also set all_modes
# time the level's test modes too.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built && [info exists ::all_modes] && $::all_modes} {
    source $flow_dir/modes.tcl
} else {
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Each buffer between a port and the logic keeps its cell through repair:
# the one that an input port drives and the one that drives an output port.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "port buffers kept: $kept"
}

proc save_stage {} {
    global stage_index
    write_db [stage_file $stage_index].odb
    write_def [stage_file $stage_index].def
}
