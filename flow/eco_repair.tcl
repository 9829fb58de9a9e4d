# ECO repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $eco_build repair]
file mkdir $out_dir

print_stage "read the patched layout"
read_db [file join $eco_build patch $design.odb]
read_corners
layout_settings
unset_dont_use {SDFH* SDFL*}
read_built_constraints
estimate_parasitics -global_routing
write_figures [file join $out_dir before.txt] $stage_start
report_scan_input_hold "with the SDC's reference"
set reference [use_signoff_hold_reference]
report_scan_input_hold "with sign-off's fast reference"

# Sign-off timed the path from scan_in[14] 3.8 ps worse than the layout tool
# does on the same reference, and the register that it takes as reference
# may change with the layout. For the hold repair alone, the clk scan inputs
# arrive this much earlier than the SDC says, so that their paths get padded
# with that much in hand.
set scan_guard [setting ECO_SCAN_HOLD_GUARD 6]
if {$reference ne ""} {
    set scan_inputs {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend scan_inputs "scan_in\[$chain\]"
    }
    set_input_delay -clock clk -reference_pin $::eco_reference_pin -min [expr {-$scan_guard}] [get_ports $scan_inputs]
    report_scan_input_hold "with sign-off's fast reference and $scan_guard ps in hand"
}

set snapshot [layout_snapshot]

# Free for the repair: the nets that the patch touched, the nets of the
# paths from the clk scan inputs to their first flops, and the cells on them
print_stage "keep the untouched logic from the repair"
set free_nets [dict create]
foreach name [read_lines [file join $eco_build patch touched_nets.txt]] {
    dict set free_nets $name 1
}
for {set chain 0} {$chain < 15} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step < 10 && $net ne "NULL"} {incr step} {
        dict set free_nets [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
            }
        }
        set net $next
    }
}
set kept_nets {}
set kept_insts {}
set was_dont_touch [dict create]
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        dict set was_dont_touch net,[$net getName] 1
    } elseif {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set was_dont_touch inst,[$inst getName] 1
        continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
            set free 1
            break
        }
    }
    if {!$free && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
puts "kept [llength $kept_nets] nets and [llength $kept_insts] cells from the repair;\
    [dict size $free_nets] nets free"

# Lock every placed cell, so that legalizing moves only new and resized ones
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

eco_routing_layers
global_route -start_incremental
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_PATCH_HOLD_MARGIN 12]

print_stage "repair slew and load"
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
step_done "repair design" $start

print_stage "repair setup"
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin {*}[setting ECO_PATCH_SETUP_TOOL_ARGS ""]
step_done "repair setup" $start

# The cells that the setup repair resized, and the registers on the free
# nets, launch into paths that the patch did not touch, their scan paths
# among them: free their output nets for the hold repair
print_stage "repair hold"
set start [clock seconds]
set freed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set resized [expr {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]}]
    set register [expr {[regexp {^SDF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
    if {!$resized && !$register} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]
                && ![dict exists $was_dont_touch net,[$net getName]]} {
            $net setDoNotTouch 0
            incr freed
        }
    }
}
puts "freed the output nets of $freed resized cells and free registers for the hold repair"

# New clock sinks load the leaf nets they hang on, which clocks their old
# sinks a little later: free the data nets of every end that misses the hold
# margin, so that the repair can pad it there
unset_case_analysis [get_ports scan_en]
set freed 0
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slash [string last / $name]
        set inst [[block] findInst [escaped [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net isDoNotTouch] && ![dict exists $was_dont_touch net,[$net getName]]} {
            $net setDoNotTouch 0
            incr freed
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
puts "freed the data nets of $freed ends that miss the hold margin"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}[setting ECO_PATCH_HOLD_TOOL_ARGS ""]
set_case_analysis 0 [get_ports scan_en]
step_done "repair hold" $start

# Legalize the new and resized cells alone
set free_cells {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
        lappend free_cells $name
    }
}
legalize_only $free_cells
check_placement

# Give back the dont-touch marks as 1.0 had them
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}

print_stage "incremental global route"
global_connect
set overflow [route_globally -end_incremental]
# A few overflowing gcell edges are left to the detailed route, which must
# end without violations
if {$overflow > [setting ECO_MAX_OVERFLOW 50]} {
    error "the incremental global route ends with $overflow overflowing gcell edges"
} elseif {$overflow > 0} {
    puts "the incremental global route leaves $overflow overflowing gcell edges to the detailed route"
}
lassign [touched_since $snapshot] touched added removed resized moved
set touched [lsort -unique [concat $touched [read_lines [file join $eco_build patch touched_nets.txt]]]]
write_lines [file join $out_dir touched_nets.txt] $touched
puts "repair: cells added $added, removed $removed, resized $resized, moved $moved"

print_stage "timing on global routes"
estimate_parasitics -global_routing
report_scan_input_hold "with sign-off's fast reference"
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_figures [file join $out_dir figures.txt] $stage_start [list overflow $overflow \
    repair_added $added repair_removed $removed repair_resized $resized repair_moved $moved \
    nets_touched [llength $touched] reference [expr {$reference eq "" ? "sdc" : "signoff_fast"}]]

write_db [file join $out_dir $design.odb]
puts [format "ECO repair done in %d s" [expr {[clock seconds] - $stage_start}]]
