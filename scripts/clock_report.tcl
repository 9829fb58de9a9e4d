# Clock tree report

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow late_common.tcl]
layout_threads
set stage [setting CLOCK_REPORT_STAGE final]
set stage_dir [file join $build $stage]
set report_file [file join $stage_dir clock_report.txt]

puts "reading the $stage database"
read_db [file join $stage_dir $design.odb]
read_corners
layout_settings
read_built_constraints
set spef_file [file join $stage_dir $design.spef]
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc rising_arrival {pin corner clock_name} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sort the clock pins of each clock into registers, clock gates and SRAMs
proc clock_pins {clock_name} {
    set pins [dict create register {} gate {} sram {}]
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match fakeram* $cell]} {
            dict lappend pins sram $pin
        } elseif {![string match ICG* $cell]} {
            dict lappend pins register $pin
        }
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins -of_objects $gate -filter "name == CLK"]
        if {$clock_name in [get_full_name [get_property $pin clocks]]} {
            dict lappend pins gate $pin
        }
    }
    return $pins
}

set lines {}
lappend lines [format "%-8s %-6s %-9s %6s %8s %8s %8s %9s %9s" \
    clock corner pins count late_min late_mean late_max late_skew skew_ocv]
foreach clock_name {clk reg_clk} {
    puts "collecting the clock pins of $clock_name"
    set groups [clock_pins $clock_name]
    foreach corner {slow fast} {
        set register_mean 0.0
        dict for {kind pins} $groups {
            if {[llength $pins] == 0} {
                continue
            }
            set early_values {}
            set late_values {}
            foreach pin $pins {
                set arrival [rising_arrival $pin $corner $clock_name]
                if {[llength $arrival] == 2} {
                    lappend early_values [lindex $arrival 0]
                    lappend late_values [lindex $arrival 1]
                }
            }
            if {[llength $late_values] == 0} {
                error "no rising $clock_name edge reaches the $kind clock pins at $corner"
            }
            lassign [summary $late_values] late_min late_mean late_max
            lassign [summary $early_values] early_min
            if {$kind eq "register"} {
                set register_mean $late_mean
            }
            lappend lines [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %9.1f %9.1f" \
                $clock_name $corner $kind [llength $late_values] $late_min $late_mean $late_max \
                [expr {$late_max - $late_min}] [expr {$late_max - $early_min}]]
        }
    }
}

# Worst slack over a set of pins, in ps
proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc mean_late_arrival {pins corner} {
    set values {}
    foreach pin $pins {
        set arrival [rising_arrival $pin $corner clk]
        if {[llength $arrival] == 2} {
            lappend values [lindex $arrival 1]
        }
    }
    if {[llength $values] == 0} {
        return nan
    }
    return [lindex [summary $values] 1]
}

# Compare each SRAM's clock with the registers around it
puts "timing the SRAMs against their registers"
lappend lines "" [format "%-34s %7s %8s %8s %8s %8s %8s %8s" \
    sram clk_ss drivers takers setup_in setup_out hold_in_ss hold_in_ff]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
            lappend drivers $clock_pin
        }
    }
    set endpoints [get_fanout -from $outputs -endpoints_only -flat]
    set takers {}
    foreach pin $endpoints {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "name == CLK"] {
            lappend takers $clock_pin
        }
    }
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set clock_ss [lindex [rising_arrival $clock_pin slow clk] 1]
    set setup_in [worst_slack $inputs slack_max]
    set setup_out [worst_slack $endpoints slack_max]
    set hold_in_ss 1e9
    set hold_in_ff 1e9
    foreach pin $inputs {
        with_output_to_variable text {report_checks -path_delay min -scene slow -to $pin -format end -digits 2}
        if {[regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
            set hold_in_ss [expr {min($hold_in_ss, $slack)}]
        }
        with_output_to_variable text {report_checks -path_delay min -scene fast -to $pin -format end -digits 2}
        if {[regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
            set hold_in_ff [expr {min($hold_in_ff, $slack)}]
        }
    }
    lappend lines [format "%-34s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        [string map {u_param_store store u_ring ring .u_sram.u_macro ""} $name] $clock_ss \
        [mean_late_arrival $drivers slow] [mean_late_arrival $takers slow] $setup_in $setup_out $hold_in_ss $hold_in_ff]
}
lappend lines "clk_ss is the late arrival at the SRAM's clock pin at SS, drivers and takers the mean late arrival" \
    "at the registers that drive its inputs and take its read data, setup_in and hold_in the worst slack at its" \
    "inputs, setup_out the worst slack at the endpoints that its read data reaches, over every path there (ps)"

# Count the cells of the tree
set tree_buffers 0
set sram_gates 0
foreach inst [[block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $macro -filter "name == clk"]] \
        -filter "direction == output"]
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr sram_gates
    }
}
lappend lines "" "tree buffers $tree_buffers, SRAMs behind a clock gate of their own $sram_gates"
lappend lines "late_skew is the spread of late arrivals, skew_ocv the latest late arrival less the earliest early one (ps)"

set out [open $report_file w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
puts "wrote $report_file"
