# ECO routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $eco_build route]
file mkdir $out_dir

print_stage "read the repaired layout"
read_db [file join $eco_build repair $design.odb]
read_corners
layout_settings
unset_dont_use {SDFH* SDFL*}
read_built_constraints

print_stage "take out the wires of the touched nets"
set rerouted {}
set destroyed 0
foreach name [read_lines [file join $eco_build repair touched_nets.txt]] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    lappend rerouted $name
}
set unrouted 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr unrouted
}
puts "took out the wires of $destroyed nets; $unrouted nets to route"
write_lines [file join $out_dir rerouted_nets.txt] $rerouted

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
global_connect
write_db [file join $out_dir $design.odb]

print_stage "timing on extracted wires"
extract_routed [file join $out_dir $design.spef]
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_figures [file join $out_dir figures.txt] $stage_start \
    [list nets_rerouted [llength $rerouted] wires_taken_out $destroyed drc_violations $violations \
         antenna_violations $antennas]
if {$violations > 0} {
    error "$violations router violations after the ECO route"
}
puts [format "ECO routing done in %d s" [expr {[clock seconds] - $stage_start}]]
