# Hand-off constraints of one mode

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]
set stage_start [clock seconds]

set mode [chosen_mode]
set sdc_file [mode_constraints $mode]

print_stage "read the finished design and its parasitics"
read_db [file join $source_dir $design.odb]
read_corners
name_port_nets
read_spef [view_file _[lindex $view_corners 0].spef]

# Resolve the port budgets on the extracted clock tree, as sign-off does
print_stage "constraints of mode $mode from [file tail $sdc_file]"
read_built_constraints
set hand_off [view_file _$mode.sdc]
write_sdc $hand_off
drop_generator_line $hand_off
puts [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $mode \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

print_stage "check the constraints"
check_sdc $hand_off $sdc_file
step_done "constraints $mode" $stage_start
views_verdict
