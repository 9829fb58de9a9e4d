# Layout checks after routing

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow late_common.tcl]
layout_threads

set stage     [setting CHECK_LAYOUT_STAGE eco]
set stage_dir [file join $build $stage]
set route_dir [file join $build route]
set pending_file [file join $root tb pending]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Read the keys of the listed misses. A key is matched whole, so the
# locked row * lists no miss here.
set pending {}
if {![file exists $pending_file]} {
    puts "FAIL missing $pending_file"
    exit 1
}
set pending_in [open $pending_file]
while {[gets $pending_in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+\S} $line -> key]} {
        puts "FAIL unparsed line in $pending_file: $line"
        exit 1
    }
    lappend pending $key
}
close $pending_in
puts "listed misses: [expr {[llength $pending] ? [join $pending {, }] : {none}}]"

# Read the figures that the stages wrote
proc read_figures {file_name} {
    if {![file exists $file_name]} {
        fail "missing $file_name"
        return {}
    }
    set figures {}
    set figures_in [open $file_name]
    while {[gets $figures_in line] >= 0} {
        if {![regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
            fail "unparsed line in $file_name: $line"
            continue
        }
        dict set figures $name $value
    }
    close $figures_in
    return $figures
}

proc figure {figures name file_name} {
    if {![dict exists $figures $name]} {
        fail "$file_name has no $name"
        return ""
    }
    return [dict get $figures $name]
}

puts "reading the $stage database"
read_db [file join $stage_dir $design.odb]
read_corners
layout_settings

# Read the constraints and keep every warning
puts "reading the constraints"
set ::clock_tree_built 1
redirect_string_begin
read_sdc $sdc_file
set sdc_messages [redirect_string_end]
set_propagated_clock [all_clocks]
set unmatched 0
# STA-1122 names library arcs that the fast Liberty lacks, which timing
# passes by. It comes with the first timing query, so it is left out here.
foreach line [split $sdc_messages \n] {
    if {[regexp {STA-1122} $line]} {
        continue
    }
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        puts "  $line"
        incr unmatched
    }
}
if {$unmatched > 0} {
    fail "$unmatched warnings while reading $sdc_file, such as a constraint that matches nothing"
} else {
    puts "every constraint of [file tail $sdc_file] matches"
}

# Time on the stage's own parasitics
set spef_file [file join $stage_dir $design.spef]
if {![file exists $spef_file]} {
    fail "missing $spef_file"
} else {
    read_spef $spef_file
}

# Look for endpoints that no clock or budget reaches
redirect_string_begin
check_setup -verbose
set setup_messages [redirect_string_end]
set unconstrained 0
foreach line [split $setup_messages \n] {
    if {[regexp {STA-1122} $line]} {
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    puts "  $line"
    incr unconstrained
}
if {$unconstrained > 0} {
    fail "check_setup printed $unconstrained warnings, on unconstrained or unclocked logic or on the parasitics"
} else {
    puts "no unconstrained endpoint, unclocked register or loop"
}

# Check that each macro is placed, fixed, on the core grid and apart
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on its net
set supply_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        fail "supply $net_name has no grid"
    }
}
puts "$supply_pins supply pins checked"

# Check that every signal net with two or more pins has wires
set unrouted 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "  unrouted: [$net getName]"
        }
    }
}
if {$unrouted > 0} {
    fail "$unrouted nets are unrouted"
} else {
    puts "every signal net is routed"
}

# Router violations and slack, unless listed as misses
set stage_file [file join $stage_dir figures.txt]
set figures [read_figures $stage_file]
set checks [list \
    drc_violations  router_drc "router DRC violations" \
    slew_violations max_slew "slew violations with scan_en free" \
    setup_wns_ss_ps setup_slack "setup slack at SS in ps" \
    hold_wns_ss_ps  hold_slack "hold slack at SS in ps" \
    hold_wns_ff_ps  hold_slack "hold slack at FF in ps"]
foreach {name key text} $checks {
    set value [figure $figures $name $stage_file]
    if {$value eq ""} {
        continue
    }
    set bad [expr {$name in {drc_violations slew_violations} ? $value > 0 : $value < 0}]
    if {!$bad} {
        puts "$text: $value"
    } elseif {$key in $pending} {
        puts "$text: $value, listed as $key"
    } else {
        fail "$text: $value, not listed in tb/pending"
    }
}

if {$failures > 0} {
    puts "FAIL $failures layout checks failed on the $stage database"
    exit 1
}
puts "PASS layout checks on the $stage database"
