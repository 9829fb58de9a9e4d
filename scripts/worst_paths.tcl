# Worst paths of one mode and corner

source $::env(WORST_PATHS_JOB)
set started [clock seconds]

proc say {text} {
    puts [format "\[%5.1f min\] %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
    flush stdout
}

# Read the libraries and the routed layout
suppress_message STA 1212
foreach file $liberty_files {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}
read_def $layout
say "read [llength $liberty_files] libraries, [llength $lef_files] LEF files and $layout"

# Read the parasitics ahead of the constraints, because the port budgets
# measure the clock tree when the SDC is sourced.
read_spef $parasitics
say "read $parasitics"

# Source the constraints from the checkout that sign-off read
set ::clock_tree_built 1
foreach {name value} $mode_variables {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $constraint_root
foreach file $constraints {
    source $file
}
cd $here
say "sourced [join $constraints { }]"

# Set up the analysis as sign-off does
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again. The arrival query in the SDC left each net with
# the reduced model from before set_load, and a second read replaces it.
read_spef $parasitics
write_sdc -no_timestamp -digits 6 $constraints_file

# Report every path from its startpoint to its endpoint
proc terminal {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

set out [open $report_file w]
foreach check $checks {
    lassign $check key side start end
    set command [list report_checks -path_delay $side -from [terminal $start] -to [terminal $end] \
                     -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4]
    with_output_to_variable text $command
    puts $out "=== $key"
    puts $out $text
    say "timed $key"
}
close $out
puts "WORST PATHS DONE"
