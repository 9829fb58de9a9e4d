# Finishing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $build final]
file mkdir $out_dir

print_stage "read the repaired design"
read_db [file join $build eco $design.odb]
read_corners
layout_settings
read_built_constraints

# Fill every gap in the rows with plain filler cells. Decap cells are left
# out, because their M1 can come too close to the routed wires.
print_stage "fill"
set fillers [setting FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
filler_placement $fillers
global_connect
check_placement -verbose

# Count the cells of each kind, taps and fill included
set taps 0
set fill 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
        incr taps
    } elseif {[lsearch -exact $fillers $name] >= 0} {
        incr fill
    }
}
puts "$taps tap cells and $fill filler cells"

# Check the finished wiring afresh
print_stage "final checks"
set drc_file [file join $out_dir drc.rpt]
drt::check_drc -output_file $drc_file
set violations [drc_markers $drc_file]
set antennas [check_antennas]
report_floating_nets
puts "router violations $violations, antenna violations $antennas"

print_stage "write the layout"
name_port_nets
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
# Leave the taps and fill out of the netlist, since they have no function
write_verilog -remove_cells [concat $fillers $tap_master] [file join $out_dir $design.v]
write_sdc [file join $out_dir $design.sdc]

print_stage "timing on extracted wires"
extract_routed [file join $out_dir $design.spef]
report_design_area
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -violators
write_figures [file join $out_dir figures.txt] $stage_start \
    [list drc_violations $violations antenna_violations $antennas taps $taps fillers $fill]

if {$violations > 0} {
    error "$violations router violations in the finished layout"
}
puts [format "finishing done in %d s" [expr {[clock seconds] - $stage_start}]]
