# Set-up shared by the stages after placement

set corner_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Read SS as slow and FF as fast, LVT first in each
proc read_corners {} {
    global lib_dir corner_dates
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach flavour {LVT RVT SLVT} {
            dict for {group date} $corner_dates {
                set lib [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib]
                if {![file exists $lib]} {
                    set lib $lib.gz
                }
                read_liberty -corner $corner $lib
            }
        }
        foreach macro {fakeram_256x64 fakeram_256x128} {
            read_liberty -corner $corner [file join $lib_dir $macro.lib]
        }
    }
}

# Read the constraints as they stand once the clock tree is built
proc read_built_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

proc layout_threads {} {
    set_thread_count [setting LAYOUT_THREADS 8]
}

proc step_done {name start} {
    puts [format "%s took %d s" $name [expr {[clock seconds] - $start}]]
}

# Cell count, area and flavour shares of the standard cells, taps and fill aside
proc cell_figures {} {
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    set figures [list cells $cells cell_area_um2 [format %.1f $area]]
    dict for {flavour count} $counts {
        lappend figures [string tolower $flavour]vt_pct [format %.1f [expr {100.0 * $count / max($cells, 1)}]]
    }
    return $figures
}

# Print and write the figures of a stage: timing in ps, then the extra ones
proc write_figures {file_name start {extra {}}} {
    set figures [list \
        setup_wns_ss_ps [format %.1f [worst_slack -max -corner slow]] \
        setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner slow]] \
        hold_wns_ss_ps  [format %.1f [worst_slack -min -corner slow]] \
        hold_wns_ff_ps  [format %.1f [worst_slack -min -corner fast]] \
        hold_tns_ff_ps  [format %.1f [total_negative_slack -min -corner fast]]]
    unset_case_analysis [get_ports scan_en]
    lappend figures slew_violations [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    lappend figures {*}[cell_figures] {*}$extra run_time_s [expr {[clock seconds] - $start}]
    set out [open $file_name w]
    foreach {name value} $figures {
        puts [format "  %-18s %12s" $name $value]
        puts $out "$name $value"
    }
    close $out
}

# Route globally, keep the log and return the overflow from the final table
proc route_globally {args} {
    tee -variable route_log "global_route -verbose $args"
    set overflow ""
    foreach line [split $route_log \n] {
        regexp {^Total\s.*/\s*([0-9]+)\s*$} $line -> overflow
    }
    if {$overflow eq ""} {
        error "the global route printed no congestion table"
    }
    puts "global route overflow: $overflow"
    return $overflow
}

# Count the markers in a router's violation report
proc drc_markers {file_name} {
    if {![file exists $file_name]} {
        error "the router left no report $file_name"
    }
    set count 0
    set report [open $file_name]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Extract the routed wires into a SPEF file and time with it. Write the
# database before, because extraction drops the router's patches.
proc extract_routed {spef_file} {
    global platform
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $spef_file
    read_spef $spef_file
}

# Give each port's net the port's name. Port buffering leaves the port on a
# net called NAME_port and hands the name to the net behind the buffer, which
# a reader that joins pins to nets by name takes for two drivers on one net.
proc name_port_nets {} {
    set renamed 0
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] eq $name} {
            continue
        }
        set port_net_name [$net getName]
        set other [[block] findNet $name]
        if {$other ne "NULL"} {
            $other rename "${port_net_name}_inner"
        }
        $net rename $name
        if {$other ne "NULL"} {
            $other rename $port_net_name
        }
        incr renamed
    }
    puts "gave $renamed port nets the names of their ports"
}

# The register that sign-off takes as the reference of a clock's port budgets
# at one corner. Sign-off times each corner in a session of its own, so it
# takes the register nearest that corner's mean arrival. The layout tool's
# own SDC procedure ranks by the worst gap over both corners at once
# and may take another.
proc signoff_reference {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        return ""
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time]
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    return [list [lindex $best 2] [lindex $best 1] [lindex $best 3] $mean]
}

# Inputs whose budgets count from the core clock's mean arrival
proc core_clock_inputs {} {
    set names {vec_valid vec_data[*] par_ready scan_en}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend names "scan_in\[$chain\]"
    }
    return [get_ports $names]
}

# Time the hold of the clk inputs on sign-off's fast-corner reference
# register, with guard ps taken off their earliest arrival, so that the hold
# repair pads them with that much in hand. The SDC's lines stay as they are
# for setup and for every other path.
proc use_signoff_hold_reference {guard} {
    set reference [signoff_reference clk fast]
    if {$reference eq ""} {
        puts "no fast-corner reference found; the SDC's reference stays"
        return ""
    }
    lassign $reference pin name latency mean
    puts [format "sign-off's fast-corner reference of clk: %s, %.1f ps against a mean of %.1f ps" \
        $name $latency $mean]
    set_input_delay -clock clk -reference_pin $pin -min [expr {-$guard}] [core_clock_inputs]
    return $name
}

# Worst hold slack of the paths from the clk inputs, at each corner
proc report_input_hold {label} {
    foreach corner {slow fast} {
        set paths [find_timing_paths -from [core_clock_inputs] -path_delay min -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no hold path from the clk inputs at $corner"
        }
        set path [lindex $paths 0]
        puts [format "%s: worst hold from the clk inputs at %s: %.1f ps (%s)" $label $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
