# Timing ECO stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $build eco]
file mkdir $out_dir

print_stage "read the routed design"
read_db [file join $build route $design.odb]
read_corners
layout_settings
name_port_nets
unset_dont_use {SDFH* SDFL*}
read_built_constraints

# Time the design on the parasitics of a sign-off run where ECO_SPEF_DIR
# names its parasitics folder (SS.spef and FF.spef), else on a fresh
# extraction.
set spef_dir [setting ECO_SPEF_DIR ""]
if {$spef_dir ne ""} {
    foreach {corner process} {slow SS fast FF} {
        read_spef -corner $corner [file join $spef_dir $process.spef]
    }
} else {
    extract_routed [file join $out_dir $design.spef]
}
write_figures [file join $out_dir before.txt] $stage_start

# Pad the clk inputs against sign-off's fast-corner reference
report_input_hold "with the SDC's reference"
set port_guard [setting ECO_PORT_HOLD_GUARD 0]
use_signoff_hold_reference $port_guard
report_input_hold "with sign-off's fast reference and $port_guard ps in hand"

set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN 2]
set setup_slack [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps and %d slew violations with scan_en free" \
    $setup_slack $hold_slack $slew_violations]

set changed 0
set overflow 0
set violations 0
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_violations == 0} {
    print_stage "nothing to repair"
} else {
    # Lock every placed cell, so that legalizing moves only new and resized ones
    print_stage "repair"
    set masters [dict create]
    set locked [dict create]
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set locked [$inst getName] 1
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    if {$slew_violations > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_slack < $hold_margin} {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin {*}[setting ECO_HOLD_TOOL_ARGS ""]
        set_case_analysis 0 [get_ports scan_en]
    }

    # Free the new and resized cells for legalizing
    set kept 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr changed
        } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            $inst setPlacementStatus PLACED
            incr changed
            incr kept
        } else {
            incr kept
        }
    }
    incr changed [expr {[dict size $masters] - $kept}]
    puts "$changed cells added, removed or resized"
    detailed_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    set overflow [route_globally -end_incremental]
    if {$overflow > 0} {
        error "the incremental global route ends with $overflow overflowing gcell edges"
    }

    print_stage "route the changed nets"
    set start [clock seconds]
    set drc_file [file join $out_dir drc.rpt]
    detailed_route -output_drc $drc_file -bottom_routing_layer $min_layer -top_routing_layer $max_layer
    set violations [drc_markers $drc_file]
    step_done "ECO route" $start
    check_antennas
}

# Tie the supply pins of the cells that repair added
global_connect

write_db [file join $out_dir $design.odb]
write_verilog -remove_cells [list [setting TAP_CELL_NAME TAPCELL_ASAP7_75t_L]] [file join $out_dir $design.v]

print_stage "timing on extracted wires"
if {$changed > 0} {
    extract_routed [file join $out_dir $design.spef]
}
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_input_hold "after the ECO"
write_figures [file join $out_dir figures.txt] $stage_start \
    [list changed_cells $changed overflow $overflow drc_violations $violations]
puts [format "ECO done in %d s" [expr {[clock seconds] - $stage_start}]]
