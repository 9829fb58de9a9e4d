# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $build route]
file mkdir $out_dir

print_stage "read the clock tree"
read_db [file join $build cts $design.odb]
read_corners
layout_settings
unset_dont_use {SDFH* SDFL*}
read_built_constraints

print_stage "global route"
set start [clock seconds]

# Keep a quarter of M2 and M3 for the way into the pins, and less above,
# where no pins are. A flat quarter left a few M4 edges over by one track
# next to the SRAMs and in the register block.
set_global_routing_layer_adjustment M2-M3 [setting ROUTE_ADJUSTMENT_LOW 0.25]
set_global_routing_layer_adjustment M4-${max_layer} [setting ROUTE_ADJUSTMENT_HIGH 0.15]
set congestion_file [file join $out_dir congestion.rpt]
set overflow [route_globally -congestion_report_file $congestion_file]
step_done "global route" $start

print_stage "timing on global routes"
estimate_parasitics -global_routing
write_figures [file join $out_dir global_route.txt] $stage_start [list overflow $overflow]

# Repair what the routed wires cost, and route the changed nets again
print_stage "repair on global routes"
set start [clock seconds]
global_route -start_incremental

# Repair slew with scan_en free, since the case analysis hides the slew of the
# scan-enable tree, which sign-off reads 55 ps over the limit at SS otherwise
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN 10]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
set overflow [route_globally -end_incremental -congestion_report_file $congestion_file]
estimate_parasitics -global_routing
write_figures [file join $out_dir global_route_repaired.txt] $stage_start [list overflow $overflow]
step_done "repair" $start

if {$overflow > 0} {
    error "global route ends with $overflow overflowing gcell edges"
}

print_stage "antennas"
check_antennas

print_stage "detailed route"
set start [clock seconds]
set drc_file [file join $out_dir drc.rpt]
detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -verbose 1
set violations [drc_markers $drc_file]
step_done "detailed route" $start

print_stage "antennas after routing"
set antennas [check_antennas]

# Tie the supply pins of the cells that repair added
global_connect

write_db [file join $out_dir $design.odb]

print_stage "timing on extracted wires"
extract_routed [file join $out_dir $design.spef]
report_design_area
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_figures [file join $out_dir figures.txt] $stage_start \
    [list overflow $overflow drc_violations $violations antenna_violations $antennas]
puts [format "routing done in %d s" [expr {[clock seconds] - $stage_start}]]
