# ECO common set-up

set eco_build [setting ECO_BUILD_DIR [file join $root build mfit_eco]]
set eco_synth [setting ECO_SYNTH_DIR [file join $root build eco synth]]
if {[file pathtype $eco_build] eq "relative"} {
    set eco_build [file join $root $eco_build]
}
set fill_masters [setting FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]

# The routing stage's layer adjustments of 1.0, for the global routes of the
# ECO, which must count capacity as 1.0's did
proc eco_routing_layers {} {
    global max_layer
    set_global_routing_layer_adjustment M2-M3 [setting ROUTE_ADJUSTMENT_LOW 0.25]
    set_global_routing_layer_adjustment M4-${max_layer} [setting ROUTE_ADJUSTMENT_HIGH 0.15]
}

# Names as the netlists write them, without the escapes of the database
proc plain {name} {
    return [string map {\\ {}} $name]
}

# A name for a new object, escaped as the database escapes the names it reads
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Instances and nets by their plain names
proc index_names {} {
    global eco_inst eco_net
    array unset eco_inst
    array unset eco_net
    foreach inst [[block] getInsts] {
        set eco_inst([plain [$inst getName]]) $inst
    }
    foreach net [[block] getNets] {
        set eco_net([plain [$net getName]]) $net
    }
}

proc inst_named {name} {
    global eco_inst
    if {[info exists eco_inst($name)]} {
        return $eco_inst($name)
    }
    set inst [[block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    set eco_inst($name) $inst
    return $inst
}

proc net_named {name} {
    global eco_net
    if {[info exists eco_net($name)]} {
        return $eco_net($name)
    }
    set net [[block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    set eco_net($name) $net
    return $net
}

proc is_fill {inst} {
    global fill_masters
    return [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# What each instance is and where, and which pins each net joins, to tell
# afterwards which nets a step touched
proc layout_snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Nets of the design whose pins changed, or whose cells were added, resized or
# moved since the snapshot, and the counts of the cells
proc touched_since {snapshot} {
    lassign $snapshot cells nets
    set touched [dict create]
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
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $cells $name]} {
            incr added
        } elseif {[dict get $cells $name] ne $now} {
            lassign [dict get $cells $name] master x0 y0 orient
            if {$master ne [lindex $now 0]} {
                incr resized
            }
            if {$x0 != $x || $y0 != $y || $orient ne [lindex $now 3]} {
                incr moved
            }
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set removed 0
    dict for {name entry} $cells {
        if {![dict exists $seen $name]} {
            incr removed
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            dict set touched $name 1
        }
    }
    return [list [dict keys $touched] $added $removed $resized $moved]
}

proc write_lines {file_name lines} {
    set out [open $file_name w]
    foreach line $lines {
        puts $out $line
    }
    close $out
}

proc read_lines {file_name} {
    set lines {}
    set in [open $file_name]
    while {[gets $in line] >= 0} {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $in
    return $lines
}

# Legalize with every placed cell but the given ones locked, so that only
# those move, then set the locked cells back to placed
proc legalize_only {free_names {max_displacement ""}} {
    set free [dict create]
    foreach name $free_names {
        dict set free [plain $name] 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [plain [$inst getName]]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$max_displacement ne ""} {
        detailed_placement -max_displacement $max_displacement
    } else {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalized [dict size $free] cells with [llength $locked] locked"
}

# The register that sign-off takes as the reference of a clock's port budgets
# at one corner: sign-off times each corner in a session of its own, so it
# takes the register nearest that corner's mean arrival. The layout tool's
# branch of the helper ranks by the worst gap over both corners at once and
# may take another.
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

# Time the port budgets of the clk ports on sign-off's fast-corner reference
# register instead of the layout tool's, for the hold repair and the figures
# of the ECO. The SDC's own lines stay as they are for everything else.
proc use_signoff_hold_reference {} {
    global sdc_file
    set reference [signoff_reference clk fast]
    if {$reference eq ""} {
        puts "no fast-corner reference found; the SDC's reference stays"
        return ""
    }
    lassign $reference pin name latency mean
    puts [format "sign-off's fast-corner reference of clk: %s, %.1f ps against a mean of %.1f ps" \
        $name $latency $mean]
    set inputs [get_ports {vec_valid vec_data[*] par_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
        scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
        scan_in[13] scan_in[14]}]
    set_input_delay -clock clk -reference_pin $pin -min 0 $inputs
    set ::eco_reference_pin $pin
    return $name
}

# Worst hold slack of the paths from the clk scan inputs, at each corner
proc report_scan_input_hold {label} {
    foreach corner {slow fast} {
        set worst 1e9
        set worst_port ""
        for {set chain 0} {$chain < 15} {incr chain} {
            set port [get_ports "scan_in\[$chain\]"]
            set paths [find_timing_paths -from $port -path_delay min -corner $corner]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_port "scan_in\[$chain\]"
                }
            }
        }
        puts [format "%s: worst hold from the scan inputs at %s: %.1f ps (%s)" $label $corner $worst $worst_port]
    }
}
