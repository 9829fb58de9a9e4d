# Hand-off view set-up and checks

set source_dir   [setting VIEWS_SOURCE_DIR [file join $build final]]
set views_dir    [setting VIEWS_DIR [file join $build views]]
set view_corners [setting VIEW_CORNERS {SS FF TT}]
set view_modes   [setting VIEW_MODES {func shift}]
set work_dir     [file join $views_dir work]
file mkdir $views_dir $work_dir

# Keep to three threads, to leave the host's other cores to other runs
set_thread_count [setting VIEWS_THREADS 3]

proc view_file {name} {
    global views_dir design
    return [file join $views_dir $design$name]
}

# Each mode's SDC sits beside the functional one, named by mode
proc mode_constraints {mode} {
    global root design
    set func_sdc [setting SDC_FILE [file join constraints ${design}_func.sdc]]
    return [file join $root [regsub {_func\.sdc$} $func_sdc _$mode.sdc]]
}

proc chosen_mode {} {
    global view_modes
    set mode [setting VIEWS_MODE ""]
    if {$mode ni $view_modes} {
        error "VIEWS_MODE must be one of $view_modes, not '$mode'"
    }
    return $mode
}

# Drop the generator's line from a text view, so that the committed copies
# name no tool
proc drop_generator_line {file_name} {
    set channel [open $file_name]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*((#|/\*)\s*generated-by:|/\*.*\*/\s*$)}]
    set channel [open $file_name w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "dropped [expr {[llength $lines] - [llength $kept]}] generator lines from [file tail $file_name]"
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

# Read the clock ports and periods from the create_clock lines of an SDC
proc sdc_clocks {sdc_file} {
    set found {}
    foreach line [split [read_text $sdc_file] \n] {
        if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*-period\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> name period port]} {
            dict set found [string trim $port] [list $name [expr {double($period)}]]
        }
    }
    return [lsort -stride 2 -index 0 $found]
}

proc sdc_clock_ports {sdc_file} {
    return [dict keys [sdc_clocks $sdc_file]]
}

# Read the ports that an SDC holds by case analysis, with their values
proc sdc_case_analysis {sdc_file} {
    set found {}
    foreach line [split [read_text $sdc_file] \n] {
        if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value ports]} {
            foreach port $ports {
                dict set found $port $value
            }
        }
    }
    return [lsort -stride 2 -index 0 $found]
}

# Read the clock port of each port's input or output delays
proc sdc_port_clocks {sdc_file} {
    set clock_ports {}
    dict for {port clock} [sdc_clocks $sdc_file] {
        dict set clock_ports [lindex $clock 0] $port
    }
    set found {}
    foreach line [split [read_text $sdc_file] \n] {
        if {![regexp {^\s*set_(?:input|output)_delay\s.*-clock\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> clock]} {
            continue
        }
        if {![regexp {\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]\s*$} $line -> braced bare]} {
            continue
        }
        foreach port [concat $braced $bare] {
            if {[dict exists $clock_ports $clock]} {
                dict lappend found $port [dict get $clock_ports $clock]
            }
        }
    }
    return [dict map {port clocks} $found {lsort -unique $clocks}]
}

# Check that a hand-off SDC keeps the clocks and case analysis of its source
proc check_sdc {hand_off source} {
    if {![check_present $hand_off]} {
        return {}
    }
    set source_name [file join [file tail [file dirname $source]] [file tail $source]]
    set clocks [sdc_clocks $hand_off]
    check [expr {[dict size $clocks] > 0 && $clocks eq [sdc_clocks $source]}] \
        "[file tail $hand_off] creates the clocks of $source_name: [join [dict values $clocks] {, }]"
    set held [sdc_case_analysis $hand_off]
    check [expr {$held eq [sdc_case_analysis $source]}] \
        "[file tail $hand_off] holds the ports of $source_name by case analysis: [join $held { = }]"
    return [dict keys $clocks]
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

# Follow a net back through buffers and inverters, and tell whether a tie
# cell or nothing drives it
proc tied_net {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return 0
}

# Find the outputs that a tie cell drives, or nothing at all
proc constant_ports {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [tied_net [$bterm getNet]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort $found]
}

# Check that the cell lists every signal port and its clock pins as clocks,
# and that each port's arcs relate to the clock of its delays in the SDC
proc check_liberty {lib_file sdc_file} {
    global design
    if {![check_present $lib_file]} {
        return
    }
    set pins {}
    set clocks {}
    set cells {}
    set related [dict create]
    set pin ""
    foreach line [split [read_text $lib_file] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            lappend cells $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            lappend pins $pin
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
            lappend clocks $pin
        } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            dict lappend related $pin [string trim $name]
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

    set clock_ports [sdc_clock_ports $sdc_file]
    set unclocked {}
    foreach port $clock_ports {
        if {$port ni $clocks} {
            lappend unclocked $port
        }
    }
    check [expr {[llength $clock_ports] > 0 && [llength $unclocked] == 0}] \
        "[file tail $lib_file] marks the clock pins [join $clock_ports {, }] as clocks, [missing_text $unclocked]"

    # reg_rst_n also enters a synchronizer on clk, which holds off the core's
    # register accesses, so its arcs relate to clk as well as to reg_clk
    set more_clocks [dict create reg_rst_n clk]

    # Ports held by case analysis and constant outputs have no arc
    set held [dict keys [sdc_case_analysis $sdc_file]]
    set constant [constant_ports]
    set timed 0
    set wrong {}
    dict for {port port_clocks} [sdc_port_clocks $sdc_file] {
        if {$port in $held || $port in $constant} {
            continue
        }
        if {[dict exists $more_clocks $port]} {
            lappend port_clocks {*}[dict get $more_clocks $port]
        }
        set arcs {}
        if {[dict exists $related $port]} {
            set arcs [lsort -unique [dict get $related $port]]
        }
        set stray {}
        foreach arc $arcs {
            if {$arc ni $port_clocks} {
                lappend stray $arc
            }
        }
        if {[llength $arcs] == 0 || [llength $stray] > 0} {
            lappend wrong "$port ([join $arcs ,] for [join $port_clocks ,])"
        } else {
            incr timed
        }
    }
    check [expr {$timed > 0 && [llength $wrong] == 0}] \
        "[file tail $lib_file] times $timed ports on the clocks of their delays, [llength $held] held and [llength $constant] constant left out, [missing_text $wrong]"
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

# Pins of the layout, each signal pin on its edge and each supply strap over
# the core. Order runs west to east on the north and south edges and over the
# core, and south to north on the west and east edges.
proc pin_rows {} {
    set die [[block] getDieArea]
    set edges {west {} north {} east {} south {} core {}}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {$supply} {
                    set edge core
                } elseif {[$box xMin] == [$die xMin]} {
                    set edge west
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge north
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                } else {
                    set edge core
                }
                set along [expr {$edge in {west east} ? $y : $x}]
                dict lappend edges $edge [list $name $layer [microns $x] [microns $y] $along]
            }
            if {!$supply} {
                break
            }
        }
    }
    set rows {}
    dict for {edge pins} $edges {
        set order 0
        foreach pin [lsort -real -index 4 [lsort -index 0 $pins]] {
            lassign $pin name layer x y
            lappend rows [list $name $edge [incr order] $layer $x $y]
        }
    }
    return $rows
}

proc write_pin_order {file_name} {
    set channel [open $file_name w]
    puts $channel [format "%-16s %-5s %5s %-5s %10s %10s" pin edge order layer x_um y_um]
    foreach row [pin_rows] {
        puts $channel [format "%-16s %-5s %5d %-5s %10.3f %10.3f" {*}$row]
    }
    close $channel
}

# Read each LEF pin's shapes as {layer x0 y0 x1 y1}
proc lef_pin_shapes {lef_file} {
    set shapes [dict create]
    set pin ""
    set layer ""
    foreach line [split [read_text $lef_file] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
        }
    }
    return $shapes
}

# Check the pin-order file against the ports and the LEF: each signal port
# once, each supply shape once, each position the centre of a LEF shape on
# its layer, signal pins on the die edge they name, and the order along each
# edge counting from 1 in the direction of the position
proc check_pin_order {pin_file lef_file} {
    if {![check_present $pin_file] || ![file exists $lef_file]} {
        return
    }
    set lines [split [string trimright [read_text $pin_file] \n] \n]
    check [expr {[lindex $lines 0 0] eq "pin" && [llength [lindex $lines 0]] == 6}] \
        "[file tail $pin_file] starts with its column names"

    set shapes [lef_pin_shapes $lef_file]
    set die [[block] getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set listed [dict create]
    set off_shape {}
    set off_edge {}
    set along [dict create]
    foreach line [lrange $lines 1 end] {
        lassign $line name edge order layer x y
        dict incr listed $name
        set on_shape 0
        if {[dict exists $shapes $name]} {
            foreach shape [dict get $shapes $name] {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && abs(($x0 + $x1) / 2.0 - $x) < 0.0015 && abs(($y0 + $y1) / 2.0 - $y) < 0.0015} {
                    set on_shape 1
                }
            }
        }
        if {!$on_shape} {
            lappend off_shape $name
        }
        set edge_ok 0
        switch -- $edge {
            west  { set edge_ok [expr {$x < 0.5}] }
            east  { set edge_ok [expr {$x > $width - 0.5}] }
            north { set edge_ok [expr {$y > $height - 0.5}] }
            south { set edge_ok [expr {$y < 0.5}] }
            core  { set edge_ok [expr {$x > 0.5 && $x < $width - 0.5}] }
        }
        if {!$edge_ok} {
            lappend off_edge $name
        }
        dict lappend along $edge [list $order [expr {$edge in {west east} ? $y : $x}] $name]
    }

    set missing {}
    set repeated {}
    foreach port [all_port_names] {
        set expected [expr {[dict exists $shapes $port] && $port ni [signal_ports] ? [llength [dict get $shapes $port]] : 1}]
        if {![dict exists $listed $port]} {
            lappend missing $port
        } elseif {[dict get $listed $port] != $expected} {
            lappend repeated $port
        }
    }
    set unknown {}
    foreach name [dict keys $listed] {
        if {$name ni [all_port_names]} {
            lappend unknown $name
        }
    }
    check [expr {[llength $missing] == 0 && [llength $unknown] == 0}] \
        "[file tail $pin_file] lists each of [llength [all_port_names]] ports, [missing_text $missing], [llength $unknown] unknown"
    check [expr {[llength $repeated] == 0}] \
        "[file tail $pin_file] has one row for each signal pin and for each supply shape, [missing_text $repeated]"
    check [expr {[llength $off_shape] == 0}] \
        "[file tail $pin_file] places each pin at the centre of its LEF shape, [missing_text $off_shape]"
    check [expr {[llength $off_edge] == 0}] \
        "[file tail $pin_file] places each pin on the edge it names, [missing_text $off_edge]"

    set misordered {}
    dict for {edge pins} $along {
        set expected 0
        set last -1.0
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin order position name
            if {$order != [incr expected] || $position < $last} {
                lappend misordered "$name on $edge"
            }
            set last $position
        }
    }
    set counts [dict map {edge pins} $along {llength $pins}]
    check [expr {[llength $misordered] == 0}] \
        "[file tail $pin_file] numbers each edge from 1 along its positions ([join $counts { }]), [missing_text $misordered]"
}

# Check that a sums file lists exactly the given views with their present digests
proc check_sums {sums_file names} {
    if {![check_present $sums_file]} {
        return
    }
    set listed [dict create]
    foreach line [split [string trim [read_text $sums_file]] \n] {
        if {[regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line -> digest name]} {
            dict set listed $name $digest
        }
    }
    check [expr {[lsort [dict keys $listed]] eq [lsort $names]}] \
        "[file tail $sums_file] lists [join [lsort $names] {, }]"
    set changed {}
    dict for {name digest} $listed {
        set path [file join [file dirname $sums_file] $name]
        if {![file exists $path] || [lindex [exec sha256sum $path] 0] ne $digest} {
            lappend changed $name
        }
    }
    check [expr {[llength $changed] == 0}] \
        "[file tail $sums_file] holds the present digest of each file, [llength $changed] differ: [join $changed {, }]"
}

proc views_verdict {} {
    global view_failures
    if {$view_failures > 0} {
        puts "views check FAIL ($view_failures failed)"
        error "$view_failures view checks failed"
    }
    puts "views check PASS"
}
