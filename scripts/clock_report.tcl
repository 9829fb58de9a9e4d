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

# Count the cells of the tree
set tree_buffers 0
set sram_buffers 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name]} {
        incr tree_buffers
    } elseif {[string match sram_clock_buffer_* $name]} {
        incr sram_buffers
    }
}
lappend lines "" "tree buffers $tree_buffers, SRAM clock buffers $sram_buffers"
lappend lines "late_skew is the spread of late arrivals, skew_ocv the latest late arrival less the earliest early one (ps)"

set out [open $report_file w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
puts "wrote $report_file"
