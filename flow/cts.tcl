# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $build cts]
file mkdir $out_dir

print_stage "read the placement"
read_db [file join $place_dir $design.odb]
read_corners
read_sdc $sdc_file
layout_settings
unset_dont_use {SDFH* SDFL*}

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's average of all layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

# Give every signal port a buffer or inverter of its own, because the
# synthesized netlist ties some ports straight to gates and flip-flops.
# The buffers are kept from repair, which would take out those on the
# reset inputs as of no use to timing.
print_stage "port buffers"
set port_buffer [setting PORT_BUFFER_CELL BUFx4_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc buffer_or_inverter {pin} {
    return [regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]
}

foreach port [[block] getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set direction [$port getIoType]
    set bare {}
    foreach pin [$net getITerms] {
        if {[buffer_or_inverter $pin]} {
            continue
        }
        if {$direction eq "INPUT" || [$pin isOutputSignal]} {
            lappend bare $pin
        }
    }
    if {[llength $bare] == 0} {
        continue
    }

    # Split the net at the port and join the halves by a buffer beside it
    set base [regsub -all {[][]} $name _]
    set outer [odb::dbNet_create [block] "${base}_port"]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] "${base}_port_buffer"]
    if {$direction eq "INPUT"} {
        $port connect $outer
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    } else {
        $port connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "  $name ($direction) now meets [$buffer getName]"
}
detailed_placement

# Take the SRAM clock gates off the clock net, so that the tree builder puts
# them on the register tree later instead of on a macro tree of their own.
# Each gate drives one SRAM clock pin alone, and moves beside that pin. The
# synthesized ICGx1 took 190 ps and a 387 ps slew into the 25 fF pin at SS,
# so the gate is sized up to drive it as the leaf buffers drive theirs.
proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

print_stage "SRAM clock gates"
set sram_gates {}
set sram_gate_master [[ord::get_db] findMaster [setting SRAM_GATE_CELL ICGx5_ASAP7_75t_SL]]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set sram_clock [[$inst findITerm clk] getNet]
    set gate [[$sram_clock getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$sram_clock getITerms]] != 2} {
        error "[$inst getName]: its clock comes from [$gate getName], not from a clock gate of its own"
    }
    $gate swapMaster $sram_gate_master
    set gate_pin [$gate findITerm CLK]
    set clock_net [$gate_pin getNet]
    $gate_pin disconnect
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set halo [expr {round($macro_halo * [[block] getDbUnitsPerMicron])}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x $y
    lappend sram_gates $gate_pin
    puts "  [$gate getName] off [$clock_net getName], beside [$inst getName]"
}
detailed_placement

print_stage "clock tree"
set start [clock seconds]
set tree_buffer [setting CTS_BUF_CELL BUFx12_ASAP7_75t_L]
clock_tree_synthesis \
    -buf_list [setting CTS_BUF_LIST $tree_buffer] \
    -root_buf [setting CTS_ROOT_BUF $tree_buffer] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE 24] \
    -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 40] \
    -apply_ndr [setting CTS_APPLY_NDR half] \
    {*}[setting CTS_TOOL_ARGS ""]
report_cts
step_done "clock tree" $start

# Tree nets of one clock, level by level from the port, through buffers only
proc tree_levels {port} {
    set levels {}
    set level [list [[[block] findBTerm $port] getNet]]
    while {[llength $level] > 0} {
        lappend levels $level
        set next {}
        foreach net $level {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set level $next
    }
    return $levels
}

proc has_register_clock {net} {
    foreach pin [$net getITerms] {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Hang each SRAM clock gate on the tree net that feeds the nearest leaf
# buffer. The gate stands level with the leaf buffers, so the SRAM is
# clocked about when its registers are, and its 25 fF pin stays off the
# leaf nets.
print_stage "SRAM clock gates on the register tree"
set feeder_nets {}
foreach level [tree_levels clk] {
    foreach net $level {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![has_register_clock $net]} {
            continue
        }
        set leaf_buffer [$driver getInst]
        set feeder [[$leaf_buffer findITerm A] getNet]
        lappend feeder_nets [list $feeder {*}[pin_location [$leaf_buffer findITerm A]]]
    }
}
if {[llength $feeder_nets] == 0} {
    error "no leaf buffer of the clk tree found"
}
foreach pin $sram_gates {
    lassign [pin_location $pin] x y
    set best ""
    set best_distance 1e9
    foreach entry $feeder_nets {
        lassign $entry net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "  %-44s on %-24s %6.1f um from its leaf" [[$pin getInst] getName] [$best getName] $best_distance]
}
detailed_placement

print_stage "clock tree figures"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Move each SRAM clock gate up the tree until its SRAM is clocked no later
# than the registers that drive the SRAM's inputs, less a lead. Level with
# the leaf buffers, the ICG and the 25 fF pin clocked the SRAMs 20 to 35 ps
# after those registers, and the hold padding that this called for came out
# of the write paths' setup.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    error "no clk arrival at [get_full_name $pin]"
}

set sram_lead [setting SRAM_CLOCK_LEAD ""]
if {$sram_lead ne ""} {
    print_stage "SRAM clocks against their registers"

    # Find each SRAM's target and the present net with up to two levels above it
    set sram_moves {}
    foreach gate_pin $sram_gates {
        set gate [$gate_pin getInst]
        set macro_name ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_name [[$iterm getInst] getName]
            }
        }
        set inputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == input && name != clk"]
        set drivers {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "name == CLK"] {
                lappend drivers [late_arrival $clock_pin]
            }
        }
        if {[llength $drivers] == 0} {
            error "$macro_name: no register drives its inputs"
        }
        set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $sram_lead}]
        set candidates [list [$gate_pin getNet]]
        for {set level 0} {$level < 2} {incr level} {
            set driver [[lindex $candidates end] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            lappend candidates [[[$driver getInst] findITerm A] getNet]
        }
        lappend sram_moves [list $gate_pin $macro_name $target $candidates]
    }

    # Choose each gate's net in turn, with the gates before it in place. A
    # second round moved no gate in the first layout of the derivative.
    foreach move $sram_moves {
        lassign $move gate_pin macro_name target candidates
        set sram_clock [get_pins -of_objects [get_cells $macro_name] -filter "name == clk"]
        set best ""
        set best_error 1e9
        foreach net $candidates {
            $gate_pin disconnect
            $gate_pin connect $net
            estimate_parasitics -placement
            set arrival [late_arrival $sram_clock]
            if {abs($arrival - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($arrival - $target)}]
            }
        }
        $gate_pin disconnect
        $gate_pin connect $best
    }

    # Report the SRAM clocks once every gate has moved
    estimate_parasitics -placement
    foreach move $sram_moves {
        lassign $move gate_pin macro_name target candidates
        set sram_clock [get_pins -of_objects [get_cells $macro_name] -filter "name == clk"]
        puts [format "  %-40s on %-28s clocked at %6.1f ps, target %6.1f ps" $macro_name \
            [[$gate_pin getNet] getName] [late_arrival $sram_clock] $target]
    }
}

# Port budgets follow the tree from here on
read_built_constraints
estimate_parasitics -placement
write_figures [file join $out_dir before_repair.txt] $stage_start

print_stage "repair setup"
set start [clock seconds]
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
step_done "repair setup" $start

# The functional constraints hold scan_en at 0, which leaves the shift paths
# from QN to SI without a hold check. Free it for hold repair, so that the
# shift mode is repaired too, then set it back.
print_stage "repair hold"
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN 10]
set_case_analysis 0 [get_ports scan_en]
step_done "repair hold" $start

print_stage "detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

print_stage "report"
report_design_area
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_figures [file join $out_dir figures.txt] $stage_start

# Tie the supply pins of the cells that repair added
global_connect

write_db [file join $out_dir $design.odb]
puts [format "clock tree done in %d s" [expr {[clock seconds] - $stage_start}]]
