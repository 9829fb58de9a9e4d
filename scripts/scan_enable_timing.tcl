# Scan-enable arrival

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow late_common.tcl]
layout_threads
set stage_dir [file join $build final]
set report_file [file join $stage_dir scan_enable.txt]

puts "reading the final database"
read_db [file join $stage_dir $design.odb]
read_corners
layout_settings
read_built_constraints
read_spef -corner slow [file join $stage_dir $design.spef]
read_spef -corner fast [file join $stage_dir $design.spef]

# Both modes hold scan_en by case analysis, so its paths are timed in
# neither. Free it and launch it on each clock's edge with no outside delay,
# so that each arrival is the delay from the pin alone, and time each clock's
# loads against its own next edge only.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_input_delay 0 -clock reg_clk -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

# Sort the enable loads by kind
set scan_pins {}
set gate_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match SDF* $master] && $name eq "SE"} {
        lappend scan_pins $pin
    } elseif {[string match ICG* $master] && $name eq "SE"} {
        lappend gate_pins $pin
    }
}
puts "scan_en reaches [llength $scan_pins] scan flip-flop enables and [llength $gate_pins] clock-gate test enables"
if {[llength $scan_pins] == 0 || [llength $gate_pins] == 0} {
    puts "SCAN ENABLE FAIL: no scan flip-flop or clock-gate enable found behind scan_en"
    exit 1
}

# Worst arrival and slack into each kind at SS
proc worst_path {pins} {
    with_output_to_variable text {
        report_checks -path_delay max -scene slow -from [get_ports scan_en] -to $pins -format full -digits 1
    }
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]
            || ![regexp {([-0-9.]+)\s+data required time} $text -> required]
            || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        puts $text
        puts "SCAN ENABLE FAIL: no path from scan_en was timed"
        exit 1
    }
    regexp {Endpoint: (\S+)} $text -> endpoint
    return [list $arrival $required $slack $endpoint $text]
}

# Split the loads by the clock of their register or gate
proc clock_of {pin} {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    foreach clock [get_property -quiet $clock_pin clocks] {
        return [get_full_name $clock]
    }
    return ""
}

set lines [list [format "%-22s %-8s %6s %8s %8s %8s  %s" load clock pins arrival slack settle endpoint]]
foreach {kind pins} [list "scan flip-flop SE" $scan_pins "clock-gate SE" $gate_pins] {
    foreach clock {clk reg_clk} {
        set domain_pins {}
        foreach pin $pins {
            if {[clock_of $pin] eq $clock} {
                lappend domain_pins $pin
            }
        }
        if {[llength $domain_pins] == 0} {
            continue
        }
        lassign [worst_path $domain_pins] arrival required slack endpoint text
        set period [get_property [get_clocks $clock] period]
        lappend lines [format "%-22s %-8s %6d %8.1f %8.1f %8.1f  %s" $kind $clock [llength $domain_pins] \
            $arrival $slack [expr {$period - $slack}] $endpoint]
        puts $text
    }
}
lappend lines "" \
    "Late arrival at SS from scan_en with no outside delay, and slack against the next edge of the" \
    "load's clock, uncertainty and the load's setup included. settle = period - slack is how long" \
    "before that edge scan_en must be stable at the pin (ps)."

set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "wrote $report_file"
