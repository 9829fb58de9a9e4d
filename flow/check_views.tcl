# Hand-off view check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]

print_stage "read the finished design from $source_dir"
read_db [file join $source_dir $design.odb]

print_stage "check the views in $views_dir"
check_present [view_file .gds]
check_lef [view_file .lef]
check_pin_order [view_file _pins.txt] [view_file .lef]
check_netlist [view_file .v]
foreach corner $view_corners {
    check_spef [view_file _$corner.spef]
}
foreach mode $view_modes {
    check_sdc [view_file _$mode.sdc] [mode_constraints $mode]
    foreach corner $view_corners {
        check_liberty [view_file _${mode}_$corner.lib] [view_file _$mode.sdc]
    }
}

print_stage "check the digests of the built views"
set summed [list $design.gds $design.v]
foreach corner $view_corners {
    lappend summed ${design}_$corner.spef
}
check_sums [file join $views_dir SHA256SUMS] $summed
views_verdict
