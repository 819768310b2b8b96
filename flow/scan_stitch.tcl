# Chains are stitched by location once the cells have a first place. Each
# chain takes whole clock domains first and then a share of the largest
# domain, west to east, with a lockup latch wherever the domain changes.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock mux or port that its clock comes from, traced
# back through buffers, inverters and clock gates.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            set net [$input getNet]
        } else {
            return [$inst getName]
        }
    }
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domain_flops $domain [list $inst $x $y]
}

# CHAIN MEMBERS
set chain_count [llength $scan_chain_ports]
set flop_count 0
set main_domain {}
dict for {domain flops} $domain_flops {
    incr flop_count [llength $flops]
    if {$main_domain eq {} || [llength $flops] > [llength [dict get $domain_flops $main_domain]]} {
        set main_domain $domain
    }
}
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]

set small_domains {}
dict for {domain flops} $domain_flops {
    if {$domain ne $main_domain} {
        set x_sum 0.0
        foreach flop $flops {
            set x_sum [expr {$x_sum + [lindex $flop 1]}]
        }
        lappend small_domains [list $domain [expr {$x_sum / [llength $flops]}]]
    }
}
set small_domains [lsort -real -index 1 $small_domains]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segments($chain) {}
    set filled($chain) 0
}
set index 0
foreach entry $small_domains {
    set domain [lindex $entry 0]
    set chain [expr {$index * $chain_count / [llength $small_domains]}]
    lappend segments($chain) [dict get $domain_flops $domain]
    incr filled($chain) [llength [dict get $domain_flops $domain]]
    incr index
}

set main_flops [lsort -integer -index 1 [dict get $domain_flops $main_domain]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [expr {max(0, $chain_length - $filled($chain))}]
    if {$chain == $chain_count - 1} {
        set share [llength $main_flops]
    }
    lappend segments($chain) [lrange $main_flops $start [expr {$start + $share - 1}]]
    set start [expr {$start + $share}]
}

# ORDER
# Within a segment the flops run in a serpentine over bands 20 um high. The
# segments alternate downwards and upwards so that the last one climbs
# towards the chain's output.
proc serpentine {flops upwards} {
    global dbu
    set band_height [expr {20 * $dbu}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        if {!$upwards} {
            set band [expr {-$band}]
        }
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# NETS
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A lockup latch, open while the launching clock is low, holds the last bit
# of one domain for half a cycle into the next.
proc lockup_latch {from name} {
    set block [ord::get_db_block]
    set latch [new_cell sg13g2_dllrq_1 $name $from]
    set tie [new_cell sg13g2_tiehi ${name}_tie $from]
    set tie_net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect [output_net $from Q]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    return [output_net $latch Q]
}

# The RTL ties the scan outputs low until now: drop that driver, and any
# buffer or tie cell left without loads.
proc free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        while {$inst ne "NULL"} {
            set upstream NULL
            set loaded 0
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set loaded 1
                }
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set upstream [$pin getNet]
                }
            }
            if {$loaded} {
                break
            }
            odb::dbInst_destroy $inst
            set inst NULL
            if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
                set inst [[lindex [$upstream getITerms] 0] getInst]
                odb::dbNet_destroy $upstream
            }
        }
    }
}

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $scan_chain_ports $chain] in_port out_port

    set ordered {}
    set segment_count [llength $segments($chain)]
    for {set segment 0} {$segment < $segment_count} {incr segment} {
        set upwards [expr {($segment_count - 1 - $segment) % 2 == 0}]
        lappend ordered [serpentine [lindex $segments($chain) $segment] $upwards]
    }

    # No chain may end on a synchronizer, whose first stage would then
    # drive the scan output.
    set last [lindex $ordered end]
    for {set position [expr {[llength $last] - 1}]} {$position >= 0} {incr position -1} {
        if {![string match "*u_*sync*" [[lindex $last $position 0] getName]]} {
            break
        }
    }
    if {$position < 0} {
        error "chain $chain: the last segment holds only synchronizer flops"
    }
    set last [concat [lreplace $last $position $position] [list [lindex $last $position]]]
    lset ordered end $last

    set in_bterm [$block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_bterm connect $net
    }

    set previous NULL
    set lockups 0
    set length 0
    foreach segment $ordered {
        if {$previous ne "NULL"} {
            set net [lockup_latch $previous scan_lockup_${chain}_$lockups]
            incr lockups
        }
        foreach flop $segment {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $net
            set net [output_net $inst Q]
            set previous $inst
            incr length
        }
    }

    set out_net [[$block findBTerm $out_port] getNet]
    free_port_net $out_net
    set buffer [new_cell sg13g2_buf_1 scan_out_buffer_$chain $previous]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net

    puts "scan chain $chain: $in_port -> $out_port, $length flops, $lockups lockup latches, last [$previous getName]"
}
