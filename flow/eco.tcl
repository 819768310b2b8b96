# Functional ECO on a routed level: the changed registers' cones from the
# patched netlist, placed in free sites with every start cell fixed, stitched
# into the nearest core chain and routed incrementally. ECO_NAME names the
# ECO and prefixes its cells and reports.
set design $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/$design/settings.tcl
set stage $::env(ECO_NAME)
set corner slow
set ::clock_tree_built 1
set ::all_modes 1
set ::repair_corners 1

set_thread_count 4
set report_dir $layout_dir/reports
file mkdir $report_dir

# LIBRARIES AND START DATABASE
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_cells {
    read_lef $sram_dir/lef/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
proc corner_libraries {corner libs} {
    global platform_dir sram_dir sram_cells
    set tag [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_tag [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set files [list $platform_dir/lib/sg13g2_stdcell_$tag.lib]
    foreach macro $sram_cells {
        lappend files $sram_dir/lib/${macro}_$sram_tag.lib
    }
    foreach file [concat $files $libs] {
        read_liberty $file
    }
    return [concat $files $libs]
}
set scene_libraries [corner_libraries slow $block_libs]
proc add_scene {name mode libraries} {
    if {$name ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene $name -mode $mode -liberty $libraries
    }
}
read_db $::env(START_DB)
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl

set legalize_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
source $::env(ECO_CONES)

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# The start database's fill goes. It comes back after placement, under the
# same names wherever its gap is unchanged.
remove_fillers
global_route -start_incremental

# NETS OF THE START DATABASE
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $name is not in the start database"
    }
    return $inst
}

proc start_net {inst_name pin} {
    set iterm [[start_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    return [$bterm getNet]
}

# Every source is taken from the leaf net of its buffer tree nearest the
# new cell, while that leaf has fewer than eight loads, so that no net
# passes the library's fanout limit. Clock, reset and shift enable come
# from the tree that feeds the reference register.
set fanout_limit 8
# Repair builds these trees of buffers and inverters. A tree is followed
# through both, and a leaf is taken only where it has the polarity of the
# reference net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_cell {inst pattern} {
    return [expr {$inst ne "NULL" && [string match $pattern [[$inst getMaster] getName]]}]
}

# The tree's root net and the inverters from it to the given net, mod 2.
proc tree_climb {net} {
    set parity 0
    while {1} {
        set driver [net_driver $net]
        if {[is_cell $driver sg13g2_buf_*]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_cell $driver sg13g2_inv_*]} {
            set net [[$driver findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            return [list $net $parity]
        }
    }
}

proc tree_root {net} {
    return [lindex [tree_climb $net] 0]
}

proc tree_leaves {root {parity 0}} {
    set leaves {}
    set pending [list [list $root 0]]
    while {$pending ne {}} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_cell $inst sg13g2_buf_*]} {
                lappend pending [list [[$inst findITerm X] getNet] $level]
            } elseif {[is_cell $inst sg13g2_inv_*]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $level}]]
            } elseif {[is_cell $inst sg13g2_antenna*]} {
                # A diode makes no leaf: on an input port's own net it would
                # leave the port's buffer without a load.
                continue
            } elseif {[is_cell $inst sg13g2_slgcp*] && [[$iterm getMTerm] getName] eq "CLK"} {
                # Nor does a clock gate: a flop on the net that feeds gates
                # sees the clock some 0.4 ns before the flops behind them.
                continue
            } else {
                set sinks 1
            }
        }
        if {$sinks && $level == $parity} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc nearest_leaf {reference_net x y {climb 1}} {
    set leaf [pick_leaf $reference_net $x $y $climb 1]
    if {$leaf eq "NULL" && !$climb} {
        # A data net at its limit is split by the repair that follows.
        set leaf [pick_leaf $reference_net $x $y $climb 0]
    }
    if {$leaf eq "NULL"} {
        error "eco: no leaf of [$reference_net getName] below the fanout limit"
    }
    return $leaf
}

proc pick_leaf {reference_net x y climb limited} {
    global fanout_limit leaf_cache
    lassign [expr {$climb ? [tree_climb $reference_net] : [list $reference_net 0]}] root parity
    set key [$root getName]/$parity
    if {![info exists leaf_cache($key)]} {
        set leaf_cache($key) [tree_leaves $root $parity]
    }
    set best NULL
    set best_distance 0
    foreach leaf $leaf_cache($key) {
        if {$limited && [net_loads $leaf] >= $fanout_limit} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
                incr count
            }
        }
        set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# RENAMED REGISTERS
# A register that takes the place of one that the patch removed keeps the
# old flop, its place and its scan connections, and takes the new name and
# cone. Its output net takes the new name too where it bore the old one.
foreach pair $eco_renamed {
    lassign $pair new_name old_name
    set inst [start_inst $old_name]
    set net [[$inst findITerm Q] getNet]
    regsub {\$_.*$} $old_name {} old_stem
    regsub {\$_.*$} $new_name {} new_stem
    if {$net ne "NULL" && [$net getName] eq $old_stem} {
        $net rename $new_stem
    }
    if {![$inst rename $new_name]} {
        error "eco: $old_name cannot take the name $new_name"
    }
    puts "eco: $old_name renamed $new_name"
}

# NEW CELLS
# Gates take the ECO's name as prefix; registers keep the synthesized names,
# which the equivalence check pairs. A new flop is the scan twin of its cell.
set new_nets [dict create]
proc new_net {name} {
    global new_nets stage
    if {![dict exists $new_nets $name]} {
        set clean [regsub -all {[^A-Za-z0-9_]} $name _]
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] ${stage}_net$clean]
    }
    return [dict get $new_nets $name]
}

set new_cells {}
set changed_registers {}
foreach record $eco_records {
    lassign $record kind name master connections
    switch $kind {
        gate {
            set cell_name ${stage}_[regsub -all {[^A-Za-z0-9_]} $name _]
            set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
            lappend new_cells $inst
        }
        flop {
            # Brackets in a register's name are escaped, as the start
            # database holds the names of the synthesized registers.
            regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q_only drive
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$drive] [regsub -all {([][])} $name {\\\1}]]
            lappend new_cells $inst
        }
        register {
            set inst [start_inst $name]
            lappend changed_registers $inst
            # The register's own output is the start database's net.
            foreach connection $connections {
                lassign $connection pin source
                if {[lindex $source 0] eq "new" && [[$inst findITerm $pin] isOutputSignal]} {
                    dict set new_nets [lindex $source 1] [[$inst findITerm $pin] getNet]
                }
            }
        }
    }
    set inst_of($name) $inst
}

# CONNECTIONS
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchor [cell_centre [lindex $changed_registers 0]]

# A register's net whose loads lie far from the new logic gets a buffer
# beside its driver for the new loads, so that the new wire does not slow
# the start paths on that net. Input ports are left without, since their
# budget has no room for one more stage.
set isolation_distance [expr {150 * $dbu}]
set pinned {}
proc isolated {net} {
    global isolation isolation_distance anchor new_cells pinned block db stage
    if {[info exists isolation($net)]} {
        return $isolation($net)
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set driver NULL
    foreach iterm [$net getITerms] {
        lassign [cell_centre [$iterm getInst]] x y
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0 || $driver eq "NULL"} {
        set isolation($net) $net
        return $net
    }
    set distance [expr {abs($sum_x / $count - [lindex $anchor 0]) + abs($sum_y / $count - [lindex $anchor 1])}]
    if {$distance < $isolation_distance} {
        set isolation($net) $net
        return $net
    }
    set index [llength $pinned]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${stage}_isolation_$index]
    set output [odb::dbNet_create $block ${stage}_isolation_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[cell_centre $driver]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend pinned $buffer
    set isolation($net) $output
    return $output
}

set old_inputs {}
set shared_pins {}
foreach record $eco_records {
    lassign $record kind name master connections
    set inst $inst_of($name)
    foreach connection $connections {
        lassign $connection pin source
        set iterm [$inst findITerm $pin]
        if {$kind eq "register" && [lindex $source 0] eq "new" && [$iterm isOutputSignal]} {
            continue
        }
        switch [lindex $source 0] {
            new  { set net [new_net [lindex $source 1]] }
            base { set net [isolated [nearest_leaf [start_net [lindex $source 1] [lindex $source 2]] {*}$anchor 0]] }
            port { set net [nearest_leaf [port_net [lindex $source 1]] {*}$anchor 0] }
            like {
                lappend shared_pins [list $iterm [start_net [lindex $source 1] $pin]]
                continue
            }
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend old_inputs [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# OLD CONES
# Gates whose outputs lost their last load go, and so on upstream.
set removed {}
set pending $old_inputs
while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists destroyed($net)]} {
        continue
    }
    if {[llength [$net getBTerms]] > 0 || [net_loads $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver isBlock] || [lsearch -exact $new_cells $driver] >= 0} {
        continue
    }
    if {[regexp {dfrbp|dllrq|lgcp} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set destroyed($net) 1
}
array unset leaf_cache
puts "eco: [llength $new_cells] cells added, [llength $removed] cells of the old cones removed"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, a few
# rounds over, and the legalizer takes it to the nearest free sites. Every
# start cell is locked meanwhile. Cells that an input port reaches are
# held twice as hard to the first changed register.
set free_cells {}
foreach name $eco_free {
    lappend free_cells $inst_of($name)
}
foreach inst $new_cells {
    if {[lsearch -exact $pinned $inst] < 0} {
        $inst setLocation {*}$anchor
        $inst setPlacementStatus PLACED
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact $pinned $inst] >= 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst} {
                    lassign [cell_centre $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {[lsearch -exact $free_cells $inst] < 0} {
            set weight [expr {max(4, 2 * $count)}]
            incr sum_x [expr {$weight * [lindex $anchor 0]}]
            incr sum_y [expr {$weight * [lindex $anchor 1]}]
            incr count $weight
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

set scan_enable_net [[[lindex $changed_registers 0] findITerm SCE] getNet]
foreach inst $new_cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend shared_pins [list [$inst findITerm SCE] $scan_enable_net]
    }
}
foreach pin_pair $shared_pins {
    lassign $pin_pair iterm reference_net
    lassign [cell_centre [$iterm getInst]] x y
    $iterm connect [nearest_leaf $reference_net $x $y]
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement {*}$legalize_options
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# SCAN CHAIN
# The new flops join the core chain at the chain flop nearest them: it
# drives the first new flop, and the last one drives the flop that it drove.
set new_flops {}
foreach inst $new_cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
set chain_cells {}
if {$new_flops eq {}} {
    puts "eco: no new flop joins a chain"
} else {
    lassign [list 0 0] sum_x sum_y
    foreach flop $new_flops {
        lassign [cell_centre $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $new_flops]}]
    set centre_y [expr {$sum_y / [llength $new_flops]}]
    set core_root [tree_root [[[lindex $changed_registers 0] findITerm CLK] getNet]]
    set core_leaves [tree_leaves $core_root]

    set link_net NULL
    set best_distance 0
    foreach leaf $core_leaves {
        foreach iterm [$leaf getITerms] {
            set flop [$iterm getInst]
            if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]] || [lsearch -exact $new_flops $flop] >= 0} {
                continue
            }
            set q_net [[$flop findITerm Q] getNet]
            set next NULL
            foreach load [$q_net getITerms] {
                if {[[$load getMTerm] getName] eq "SCD"} {
                    set next $load
                }
            }
            if {$next eq "NULL" || [$q_net getBTerms] ne {}} {
                continue
            }
            set next_flop [$next getInst]
            if {![string match sg13g2_sdfrbp* [[$next_flop getMaster] getName]]
                || [tree_root [[$next_flop findITerm CLK] getNet]] ne $core_root} {
                continue
            }
            lassign [cell_centre $flop] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$link_net eq "NULL" || $distance < $best_distance} {
                set link_net $q_net
                set link_from $flop
                set link_to $next
                set best_distance $distance
            }
        }
    }
    if {$link_net eq "NULL"} {
        error "eco: no core chain link found"
    }

    set order {}
    set remaining $new_flops
    set here [cell_centre $link_from]
    while {$remaining ne {}} {
        set best {}
        foreach flop $remaining {
            lassign [cell_centre $flop] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $flop $distance]
            }
        }
        set flop [lindex $best 0]
        lappend order $flop
        set remaining [lsearch -all -inline -not -exact $remaining $flop]
        set here [cell_centre $flop]
    }

    set previous_net $link_net
    foreach flop $order {
        [$flop findITerm SCD] connect $previous_net
        set previous_net [[$flop findITerm Q] getNet]
    }
    $link_to disconnect
    $link_to connect $previous_net
    puts "eco: [llength $order] flops join the chain after [$link_from getName], before [[$link_to getInst] getName]"
    set chain_cells [list $link_from [$link_to getInst]]
}

# Each of the top's chains is walked back from its output port through
# flops, lockup latches and buffers, and reported as the stitching stage
# reports it.
proc scan_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbp* $master]} {
                return [list flop $inst [[$inst findITerm SCD] getNet]]
            }
            if {[string match sg13g2_dllrq_* $master]} {
                return [list latch $inst [[$inst findITerm D] getNet]]
            }
            return [list buffer $inst [[$inst findITerm A] getNet]]
        }
    }
    error "eco: scan net [$net getName] has no driver"
}
set chain 0
foreach ports $scan_chain_ports {
    lassign $ports in_port out_port
    set net [[[ord::get_db_block] findBTerm $out_port] getNet]
    set flops 0
    set latches 0
    set last {}
    while {1} {
        set step [scan_source $net]
        lassign $step kind inst net
        if {$kind eq "port"} {
            if {$inst ne $in_port} {
                error "eco: chain $out_port starts at $inst"
            }
            break
        }
        if {$kind eq "flop"} {
            incr flops
            if {$last eq {}} {
                set last [$inst getName]
            }
        } elseif {$kind eq "latch"} {
            incr latches
        }
    }
    puts "scan chain $chain: $in_port -> $out_port, $flops flops, $latches lockup latches, last $last"
    incr chain
}

# ROUTING
# The nets of new cells and of changed pins lose their wires and are
# routed again; every other wire stays.
set touched [dict create]
foreach inst [concat $new_cells $changed_registers $chain_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# The cones come from synthesis with its smallest cells. They are sized and
# buffered on the first route's extraction, slow for setup and fast for
# hold as in the base flow's repair stage, with every start cell left
# untouched.
set spef_stem ${stage}_first
source $flow_dir/extract.tcl
set channel [open $spef_file]
set text [read $channel]
close $channel
set fast_spef $layout_dir/${stage}_first_fast.spef
set channel [open $fast_spef w]
puts -nonewline $channel [regsub {\*C_UNIT \S+ PF} $text "*C_UNIT 0.88 PF"]
close $channel
foreach scene [sta::scenes] {
    if {[string match *_fast [$scene name]]} {
        read_spef -corner [$scene name] $fast_spef
    }
}
report_worst_slack -max
report_worst_slack -min

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}
set untouched {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched $inst
    }
}
# Start cells are locked as well, since repair makes room for its cells by
# moving neighbours, dont_touch ones too: on the recovered base it shifted
# a start gate by one site, which the frozen placement forbids.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
}
# An ECO's own slew limit holds on the nets that reach its cells alone;
# the start design keeps its nets as routed.
set untouched_nets {}
if {[info exists ${stage}_max_transition]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set reaches_new 0
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                set reaches_new 1
                break
            }
        }
        if {!$reaches_new} {
            $net setDoNotTouch 1
            lappend untouched_nets $net
        }
    }
    set_max_transition [set ${stage}_max_transition] [current_design]
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired only where it fails: every start path met it at
# sign-off, and padding them would reroute nets that the ECO left alone.
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
}
foreach inst $untouched {
    $inst setDoNotTouch 0
}
foreach net $untouched_nets {
    $net setDoNotTouch 0
}

detailed_placement {*}$legalize_options
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set repaired [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repaired [$net getName] $net
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $repaired] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: repair changed [dict size $repaired] nets"
global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# ANTENNAS
# Rerouted long nets can break the rule again. Each repair round adds
# diodes in free sites and routes their nets once more.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/${stage}_antennas_$round.rpt]
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement {*}$legalize_options
    detailed_route -output_drc $report_dir/${stage}_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGE LIST
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set channel [open $report_dir/${stage}_changes.rpt w]
puts $channel "cells added (fill included) $added"
puts $channel "cells resized $resized"
puts $channel "cells of old cones removed [llength $removed]"
puts $channel "nets routed again [dict size $touched]"
if {$chain_cells eq {}} {
    puts $channel "chain link none"
} else {
    puts $channel "chain link [$link_from getName] -> [join [lmap flop $order {$flop getName}] { -> }] -> [[$link_to getInst] getName]"
}
puts $channel "removed [join $removed { }]"
close $channel

write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# TIMING ON EXTRACTED PARASITICS
# The fast corner's file is the slow one's at 12% less capacitance, as in
# the base flow's repair stage.
unset spef_stem
source $flow_dir/extract.tcl
set channel [open $spef_file]
set text [read $channel]
close $channel
set channel [open $layout_dir/final_fast.spef w]
puts -nonewline $channel [regsub {\*C_UNIT \S+ PF} $text "*C_UNIT 0.88 PF"]
close $channel
foreach scene [sta::scenes] {
    if {[string match *_fast [$scene name]]} {
        read_spef -corner [$scene name] $layout_dir/final_fast.spef
    }
}
source $flow_dir/scene_report.tcl
