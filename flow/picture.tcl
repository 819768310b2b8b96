set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    if {$lef ne {}} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE_PNG)
exit
