set stage scan_swap
source [file dirname [info script]]/load.tcl

# FLOP SWAP
# Every flop becomes its scan twin of the same drive, with the shift enable on
# SCE. SCD stays open until the chains are stitched after global placement.
# A flop that uses Q alone takes the Q-only twin: the Q_N stage of
# sg13g2_sdfrbp switches with every data change and draws about 2 mW a
# partition at the workload's activity, driving nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q_only drive]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set left {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {$left ne {}} {
    error "flops left without scan: [lrange $left 0 9]"
}

save_stage
