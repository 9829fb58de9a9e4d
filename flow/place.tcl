# Placement stage

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
file mkdir $place_dir

proc step_done {name start} {
    puts [format "%s took %d s" $name [expr {[clock seconds] - $start}]]
}

print_stage "read the floorplan"
read_db $floorplan_db
read_slow_corner
read_sdc $sdc_file
layout_settings

# Scan twins are barred from synthesis only. Once swapped in, repair may size
# them and change their threshold flavour like any other cell.
unset_dont_use {SDFH* SDFL*}
set density [setting PLACE_DENSITY 0.70]

# Thin out the cells in a band outside the halo on each macro's pin face.
# The edge gcells there have few horizontal tracks, and every SRAM pin enters
# on M4 through them, so cells packed up to the halo left them over capacity.
# The bands guide global placement only, since the fixed taps and end caps
# under them fail the legalizer's check.
set pin_bands {}
set pin_band [setting MACRO_PIN_BAND 0]
set pin_band_density [setting MACRO_PIN_BAND_DENSITY 50]
set core [[block] getCoreArea]
foreach inst [[block] getInsts] {
    if {$pin_band <= 0 || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set band_x1 [expr {[microns [$box xMin]] - $macro_halo}]
        set band_x0 [expr {max([microns [$core xMin]], $band_x1 - $pin_band)}]
    } else {
        set band_x0 [expr {[microns [$box xMax]] + $macro_halo}]
        set band_x1 [expr {min([microns [$core xMax]], $band_x0 + $pin_band)}]
    }
    set band_y0 [expr {max([microns [$core yMin]], [microns [$box yMin]] - $macro_halo)}]
    set band_y1 [expr {min([microns [$core yMax]], [microns [$box yMax]] + $macro_halo)}]
    lappend pin_bands [create_blockage -region [list $band_x0 $band_y0 $band_x1 $band_y1] \
        -max_density $pin_band_density]
    puts [format "  %-40s pin band %.2f to %.2f um at %s%%" [$inst getName] $band_x0 $band_x1 $pin_band_density]
}

# Pad every clock gate during global placement. The tree stage puts a root
# buffer beside each gate, and in the solver contexts, with a gate for every
# 32 bank registers, the buffers filled 82% of the area there against the
# 70% target and left gcell edges over capacity. The padding is dropped
# before legalizing, so the tree stage can put its buffers into the room.
set gate_padding [setting CLOCK_GATE_PADDING 0]
set padded_gates {}
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend padded_gates [$inst getName]
    }
}
if {$gate_padding > 0} {
    set_placement_padding -instances $padded_gates -left $gate_padding -right $gate_padding
    puts "padded [llength $padded_gates] clock gates by $gate_padding sites on each side"
}

print_stage "first global placement"
set start [clock seconds]
global_placement -density $density
step_done "first global placement" $start

print_stage "scan chains"
source [file join [file dirname [info script]] scan_stitch.tcl]

print_stage "global placement"
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $density
step_done "global placement" $start
foreach blockage $pin_bands {
    odb::dbBlockage_destroy $blockage
}
if {$gate_padding > 0} {
    set_placement_padding -instances $padded_gates -left 0 -right 0
}

print_stage "repair design"
set start [clock seconds]
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, and repair leaves the net of
# a constant port unbuffered. Lift the case while repairing so that the scan
# enables get a buffer tree, then set it back as the constraints have it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
step_done "repair design" $start

print_stage "timing groups before repair"
report_timing_groups

print_stage "repair timing"
set start [clock seconds]
repair_timing -setup
step_done "repair timing" $start

print_stage "detailed placement"
set start [clock seconds]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
step_done "detailed placement" $start

# Legalizing moves cells off the places that repair timed, which costs the
# deep lane paths tens of ps. Repair once more on the legal placement.
print_stage "repair timing after legalization"
set start [clock seconds]
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
step_done "second repair" $start

print_stage "report"
report_timing_groups
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_region_density

# Threshold flavours of the standard cells, taps aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
dict for {flavour count} $flavours {
    puts [format "%-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Scan enable tree, level by level from the port
set level_nets [list [[[block] findBTerm scan_en] getNet]]
set level 0
while {[llength $level_nets] > 0} {
    set next {}
    set loads 0
    set largest 0
    foreach net $level_nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr loads
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    puts [format "scan_en level %d: %4d nets, %5d enable pins, largest fanout %d" \
        $level [llength $level_nets] $loads $largest]
    set level_nets $next
    incr level
}

# Tie the supply pins of the cells that repair added
global_connect

write_db [file join $place_dir $design.odb]
write_def [file join $place_dir $design.def]
write_verilog [file join $place_dir $design.v]
puts [format "placement done in %d s" [expr {[clock seconds] - $stage_start}]]
