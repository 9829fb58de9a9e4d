# Hand-off view set-up and checks

set source_dir   [setting VIEWS_SOURCE_DIR [file join $build final]]
set views_dir    [setting VIEWS_DIR [file join $build views]]
set view_corners [setting VIEW_CORNERS {SS FF TT}]
set work_dir     [file join $views_dir work]
file mkdir $views_dir $work_dir

# Keep to three threads, to leave the host's other cores to other runs
set_thread_count [setting VIEWS_THREADS 3]

proc view_file {name} {
    global views_dir design
    return [file join $views_dir $design$name]
}

# Read one process corner alone, LVT first, with the SRAMs' typical views
proc read_corner_libraries {process} {
    global lib_dir corner_dates
    foreach flavour {LVT RVT SLVT} {
        dict for {group date} $corner_dates {
            set lib [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib]
            if {![file exists $lib]} {
                set lib $lib.gz
            }
            read_liberty $lib
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty [file join $lib_dir $macro.lib]
    }
}

# Find the masters that only fill or tap the rows
proc physical_masters {} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend found [$master getName]
        }
    }
    return [lsort -unique $found]
}

proc signal_ports {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found [$bterm getName]
        }
    }
    return [lsort $found]
}

proc all_port_names {} {
    return [lsort [lmap bterm [[block] getBTerms] {$bterm getName}]]
}

proc read_text {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    return $text
}

set view_failures 0
proc check {ok text} {
    global view_failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr view_failures
    }
    return $ok
}

proc check_present {file_name} {
    set ok [expr {[file exists $file_name] && [file size $file_name] > 0}]
    check $ok "[file tail $file_name] exists and is not empty"
    return $ok
}

proc missing_text {names} {
    set count [llength $names]
    if {$count == 0} {
        return "none missing"
    }
    return "$count missing, first [lrange $names 0 4]"
}

# Read the clock ports from the create_clock lines of an SDC
proc sdc_clock_ports {sdc_file} {
    set found {}
    foreach line [split [read_text $sdc_file] \n] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> port]} {
            lappend found [string trim $port]
        }
    }
    return [lsort -unique $found]
}

# Check that the hand-off SDC creates the clocks of the constraints
proc check_sdc {hand_off} {
    global sdc_file
    if {![check_present $hand_off]} {
        return {}
    }
    set clock_ports [sdc_clock_ports $hand_off]
    check [expr {[llength $clock_ports] > 0 && $clock_ports eq [sdc_clock_ports $sdc_file]}] \
        "[file tail $hand_off] creates the clocks of the constraints on [join $clock_ports {, }]"
    return $clock_ports
}

# Check that every port has a pin with a shape, and SIZE equals the die
proc check_lef {lef_file} {
    global design
    if {![check_present $lef_file]} {
        return
    }
    set shapes [dict create]
    set size {}
    set pin ""
    foreach line [split [read_text $lef_file] \n] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set shapes $pin 0
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
            dict incr shapes $pin
        }
    }

    set die [[block] getDieArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set size_ok [expr {[llength $size] == 2
        && abs([lindex $size 0] - $die_width) < 0.0005
        && abs([lindex $size 1] - $die_height) < 0.0005}]
    check $size_ok "LEF SIZE [join $size { by }] equals the die $die_width by $die_height"

    set missing {}
    set bare {}
    foreach port [all_port_names] {
        if {![dict exists $shapes $port]} {
            lappend missing $port
        } elseif {[dict get $shapes $port] == 0} {
            lappend bare $port
        }
    }
    check [expr {[llength $missing] == 0}] "LEF has a pin for each of [llength [all_port_names]] ports, [missing_text $missing]"
    check [expr {[llength $bare] == 0}] "LEF pins have shapes, [llength $bare] without"
}

# Check that the cell lists every signal port, and its clock pins as clocks
proc check_liberty {lib_file clock_ports} {
    global design
    if {![check_present $lib_file]} {
        return
    }
    set pins {}
    set clocks {}
    set cells {}
    set pin ""
    foreach line [split [read_text $lib_file] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            lappend cells $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            lappend pins $pin
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
            lappend clocks $pin
        }
    }
    check [expr {$cells eq [list $design]}] "[file tail $lib_file] holds the one cell $design"

    set missing {}
    foreach port [signal_ports] {
        if {$port ni $pins} {
            lappend missing $port
        }
    }
    check [expr {[llength $missing] == 0}] "[file tail $lib_file] has each of [llength [signal_ports]] signal ports, [missing_text $missing]"

    set unclocked {}
    foreach port $clock_ports {
        if {$port ni $clocks} {
            lappend unclocked $port
        }
    }
    check [expr {[llength $clock_ports] > 0 && [llength $unclocked] == 0}] \
        "[file tail $lib_file] marks the clock pins [join $clock_ports {, }] as clocks, [missing_text $unclocked]"
}

# Check that the netlist declares every port and holds no fill or tap cell
proc check_netlist {netlist_file} {
    global design
    if {![check_present $netlist_file]} {
        return
    }
    set text [read_text $netlist_file]
    set declared {}
    foreach {match name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;} $text] {
        lappend declared $name
    }
    set missing {}
    foreach port [signal_ports] {
        regsub {\[\d+\]$} $port {} base
        if {$base ni $declared} {
            lappend missing $port
        }
    }
    check [expr {[regexp "module $design\\M" $text] && [llength $missing] == 0}] \
        "[file tail $netlist_file] declares module $design and every signal port, [missing_text $missing]"

    set masters [physical_masters]
    set found {}
    foreach master $masters {
        if {[regexp -line "^\\s*$master\\s" $text]} {
            lappend found $master
        }
    }
    check [expr {[llength $found] == 0}] "[file tail $netlist_file] holds none of [llength $masters] fill and tap masters, [llength $found] found"
}

proc check_spef {spef_file} {
    global design
    if {![check_present $spef_file]} {
        return
    }
    set channel [open $spef_file]
    set head [read $channel 4096]
    close $channel
    check [regexp "\\*DESIGN \"$design\"" $head] "[file tail $spef_file] names the design $design"
}

proc views_verdict {} {
    global view_failures
    if {$view_failures > 0} {
        puts "views check FAIL ($view_failures failed)"
        error "$view_failures view checks failed"
    }
    puts "views check PASS"
}
