# Hand-off view check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]

print_stage "read the finished design from $source_dir"
read_db [file join $source_dir $design.odb]

print_stage "check the views in $views_dir"
check_present [view_file .gds]
check_lef [view_file .lef]
check_netlist [view_file .v]
set clock_ports [check_sdc [view_file .sdc]]
foreach corner $view_corners {
    check_spef [view_file _$corner.spef]
    check_liberty [view_file _$corner.lib] $clock_ports
}
views_verdict
