# Hand-off views of the finished macro

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]
set stage_start [clock seconds]

print_stage "read the finished design from $source_dir"
read_db [file join $source_dir $design.odb]
read_corners
load_wire_model
name_port_nets

# Block M1 to M7 over the whole die and keep the edge pins. The top routes
# over the macro on M8 and M9 only, and the full blockage keeps the abstract
# small.
print_stage "abstract"
write_abstract_lef -bloat_occupied_layers [view_file .lef]
drop_generator_line [view_file .lef]

print_stage "pin order"
write_pin_order [view_file _pins.txt]

print_stage "netlist without fill and taps"
set physical [physical_masters]
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical [view_file .v]

# The kit's extraction rules hold a single RC model, so every corner gets a
# copy of the same extraction. The corners differ in their cell libraries.
print_stage "parasitics"
define_process_corner -ext_model_index 0 nominal
set first_spef [view_file _[lindex $view_corners 0].spef]
extract_routed $first_spef
foreach corner [lrange $view_corners 1 end] {
    file copy -force $first_spef [view_file _$corner.spef]
}

# Copy through channels, since file copy would copy a link as a link
print_stage "layout"
set gds_in [open [file join $source_dir $design.gds] rb]
set gds_out [open [view_file .gds] wb]
fcopy $gds_in $gds_out
close $gds_in
close $gds_out

print_stage "check the views"
check_present [view_file .gds]
check_lef [view_file .lef]
check_pin_order [view_file _pins.txt] [view_file .lef]
check_netlist [view_file .v]
foreach corner $view_corners {
    check_spef [view_file _$corner.spef]
}
step_done "views" $stage_start
views_verdict
