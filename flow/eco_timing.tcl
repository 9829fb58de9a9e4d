# ECO timing report

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
layout_threads
set stage_start [clock seconds]
set mode [setting ECO_MODE func]
set out_dir [file join $eco_build final]
set sdc_file [file join $root constraints ${design}_$mode.sdc]

print_stage "read the finished ECO layout, $mode mode"
read_db [file join $out_dir $design.odb]
read_corners
layout_settings
read_built_constraints
read_spef -corner slow [file join $out_dir $design.spef]
read_spef -corner fast [file join $out_dir $design.spef]

proc mode_figures {} {
    return [list \
        setup_wns_ss_ps [format %.1f [worst_slack -max -corner slow]] \
        setup_wns_ff_ps [format %.1f [worst_slack -max -corner fast]] \
        hold_wns_ss_ps  [format %.1f [worst_slack -min -corner slow]] \
        hold_wns_ff_ps  [format %.1f [worst_slack -min -corner fast]]]
}
set figures [mode_figures]
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_checks -path_delay min -scenes slow -digits 1
report_scan_input_hold "$mode, the SDC's reference"
set reference [use_signoff_hold_reference]
report_scan_input_hold "$mode, sign-off's fast reference"
report_checks -path_delay min -scenes fast -digits 1
foreach {name value} [mode_figures] {
    if {[string match hold* $name]} {
        lappend figures ${name}_signoff_ref $value
    }
}
report_check_types -violators
set out [open [file join $out_dir timing_$mode.txt] w]
foreach {name value} $figures {
    puts [format "  %-28s %10s" $name $value]
    puts $out "$name $value"
}
close $out
puts [format "ECO timing of the %s mode done in %d s" $mode [expr {[clock seconds] - $stage_start}]]
