# ECO fill and finishing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $eco_build final]
file mkdir $out_dir

print_stage "read the routed ECO layout"
read_db [file join $eco_build route $design.odb]
read_corners
layout_settings
read_built_constraints

print_stage "fill"
filler_placement $fill_masters
global_connect
check_placement -verbose
set taps 0
set fill 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
        incr taps
    } elseif {[lsearch -exact $fill_masters $name] >= 0} {
        incr fill
    }
}
puts "$taps tap cells and $fill filler cells"

print_stage "final checks"
set drc_file [file join $out_dir drc.rpt]
drt::check_drc -output_file $drc_file
set violations [drc_markers $drc_file]
set antennas [check_antennas]
report_floating_nets
puts "router violations $violations, antenna violations $antennas"

# Pins, pin order and outline as 1.0 had them
print_stage "pins and outline against 1.0"
set pin_record {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pin_record [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [[block] getDieArea]
lappend pin_record [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins_now [lsort -index 0 $pin_record]
set pins_before [lsort -index 0 [read_lines [file join $eco_build patch pins.txt]]]
set pins_same [expr {$pins_now eq $pins_before}]
puts "pins and outline as in 1.0: [expr {$pins_same ? "yes" : "no"}]"

print_stage "what the ECO changed"
set before [dict create]
foreach line [read_lines [file join $eco_build patch start_cells.txt]] {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
set added 0
set resized 0
set moved 0
set seen [dict create]
foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
dict for {name entry} $before {
    if {![dict exists $seen $name]} {
        incr removed
    }
}
set rerouted [llength [read_lines [file join $eco_build route rerouted_nets.txt]]]
set sinks [read_lines [file join $eco_build patch clock_sinks.txt]]
puts "cells added $added, removed $removed, resized $resized, moved $moved (start cells of 1.0);\
    nets rerouted $rerouted; clock-tree sinks added [llength $sinks]"
foreach sink $sinks {
    puts "  clock sink [lindex $sink 0] on [lindex $sink 1]"
}
file copy -force [file join $eco_build patch chains.txt] [file join $out_dir chains.txt]

print_stage "write the layout"
name_port_nets
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [file join $out_dir $design.v]
write_sdc [file join $out_dir $design.sdc]

print_stage "timing on extracted wires"
extract_routed [file join $out_dir $design.spef]
report_design_area
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -violators
report_scan_input_hold "with the SDC's reference"
set reference [use_signoff_hold_reference]
report_scan_input_hold "with sign-off's fast reference"
unset_case_analysis [get_ports scan_en]
set hold_signoff_ref [worst_slack -min -corner fast]
set_case_analysis 0 [get_ports scan_en]
write_figures [file join $out_dir figures.txt] $stage_start \
    [list drc_violations $violations antenna_violations $antennas taps $taps fillers $fill \
         cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
         nets_rerouted $rerouted clock_sinks_added [llength $sinks] pins_unchanged $pins_same \
         hold_wns_ff_signoff_ref_ps [format %.1f $hold_signoff_ref]]

if {$violations > 0} {
    error "$violations router violations in the finished ECO layout"
}
if {!$pins_same} {
    error "the pins or the outline differ from 1.0"
}
puts [format "ECO finishing done in %d s" [expr {[clock seconds] - $stage_start}]]
