# ECO netlist patch

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
layout_threads
set stage_start [clock seconds]
set out_dir [file join $eco_build patch]
file mkdir $out_dir

print_stage "read the finished 1.0 layout"
read_db [file join $build final $design.odb]
read_corners
layout_settings
unset_dont_use {SDFH* SDFL*}
source [file join $eco_build diff patch.tcl]
puts "patch: [llength $eco_cells] cells to copy, [llength $eco_registers] registers and clock gates to add,\
    [llength $eco_removed] to remove, [llength $eco_connections] sinks to connect"

# Take the fill out; the finishing stage fills again
print_stage "remove the fill"
set fill_count 0
foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "removed $fill_count filler cells"

# What the layout was, for the counts and the nets to route again, and the
# pins and outline, which must stay as they are
set snapshot [layout_snapshot]
set lines {}
dict for {name entry} [lindex $snapshot 0] {
    lappend lines [concat [list $name] $entry]
}
write_lines [file join $out_dir start_cells.txt] $lines
set pin_record {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pin_record [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [[block] getDieArea]
lappend pin_record [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
write_lines [file join $out_dir pins.txt] $pin_record
eco_routing_layers
global_route -start_incremental
index_names

# ------------------------------------------------------------ new cells

set new_cells {}
set deferred {}
set tie_loads {}
set old_nets {}

proc make_inst {master_name name} {
    global new_cells eco_inst
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "can't make $name"
    }
    set eco_inst($name) $inst
    lappend new_cells $name
    return $inst
}

proc new_net {name} {
    global eco_net
    if {[info exists eco_net($name)]} {
        return $eco_net($name)
    }
    set net [odb::dbNet_create [block] [escaped $name]]
    if {$net eq "NULL"} {
        error "can't make net $name"
    }
    set eco_net($name) $net
    return $net
}

# The net of a reference, or "" where it waits for the placement
proc ref_net {ref} {
    set kind [lindex $ref 0]
    switch -- $kind {
        L { return [net_named [lindex $ref 1]] }
        N { return [new_net [lindex $ref 1]] }
        R - M {
            set inst [inst_named [lindex $ref 1]]
            set iterm [$inst findITerm [lindex $ref 2]]
            if {$iterm eq "NULL"} {
                error "[lindex $ref 1] has no pin [lindex $ref 2]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "[lindex $ref 1]_eco_[lindex $ref 2]"]
                $iterm connect $net
            }
            return $net
        }
        P - C { return "" }
    }
    error "unknown reference $ref"
}

# Connect a pin to a reference, or keep it for after the placement
proc connect_ref {iterm ref} {
    global deferred old_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
    }
    set net [ref_net $ref]
    if {$net eq ""} {
        lappend deferred [list $iterm $ref]
    } else {
        $iterm connect $net
    }
}

print_stage "add the cells of the patched netlist"

# Scan twins, as flow/scan_swap.tcl takes them
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_name_rule {(^|[./])stage[12](\[[0-9]+\])?(\$.*)?$}
set new_scan_flops {}
set new_gates {}
set clock_refs {}
foreach entry $eco_registers {
    lassign $entry name master kind clock outputs
    set twin $master
    if {$kind eq "register" && ![regexp $sync_name_rule $name]} {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]
                || ![dict exists $scan_twins $base]} {
            error "$name ($master) has no scan twin"
        }
        set twin "[dict get $scan_twins $base]$flavour"
        lappend new_scan_flops $name
    } elseif {$kind eq "gate"} {
        lappend new_gates $name
    }
    set inst [make_inst $twin $name]
    dict for {pin net_name} $outputs {
        [$inst findITerm $pin] connect [new_net $net_name]
    }
    lappend clock_refs [list $name $clock]
}
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [make_inst $master $name]
    dict for {pin net_name} $outputs {
        [$inst findITerm $pin] connect [new_net $net_name]
    }
}
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [inst_named $name]
    dict for {pin ref} $inputs {
        connect_ref [$inst findITerm $pin] $ref
    }
}
puts "added [llength $new_cells] cells: [llength $new_scan_flops] scan flops, [llength $new_gates] clock gates"

print_stage "reconnect the changed sinks"
set port_sinks 0
foreach entry $eco_connections {
    lassign $entry inst_name pin ref
    if {$inst_name eq ""} {
        # An output port: its port buffer takes the new net
        set bterm [[block] findBTerm $pin]
        set driver [driver_of [$bterm getNet]]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            error "output port $pin has no buffer to take its new net"
        }
        connect_ref [[$driver getInst] findITerm A] $ref
        incr port_sinks
        continue
    }
    set inst [inst_named $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    connect_ref $iterm $ref
}
foreach entry $eco_clock_fixes {
    lassign $entry name clock
    lappend clock_refs [list $name $clock]
}
puts "reconnected [llength $eco_connections] sinks, $port_sinks of them output ports"

# ------------------------------------------------------------ removed registers

# Scan chains of 1.0, each a list of its flops from scan input to output
set chain_file [file join $build place chains.txt]
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set in [open $chain_file]
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
        dict set chains $chain {}
        dict set chain_clock $chain $clock
    } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
        dict lappend chains $chain $flop
        dict set chain_of $flop $chain
    }
}
close $in

# The pin that takes the scan output of a flop: the next flop's SI, or after
# the last flop the first buffer on the way to the scan output port
proc scan_consumer {chain index} {
    global chains
    set flops [dict get $chains $chain]
    if {$index + 1 < [llength $flops]} {
        return [[inst_named [lindex $flops [expr {$index + 1}]]] findITerm SI]
    }
    set last [inst_named [lindex $flops $index]]
    set qn [[$last findITerm QN] getNet]
    set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
    for {set step 0} {$step < 20} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        if {[$input getNet] eq $qn} {
            return $input
        }
        set net [$input getNet]
    }
    error "no way from [lindex $flops $index] to scan_out\[$chain\]"
}

print_stage "remove the registers that the patched netlist lacks"
foreach name $eco_removed {
    set inst [inst_named $name]
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        set flops [dict get $chains $chain]
        set index [lsearch -exact $flops $name]
        set consumer [scan_consumer $chain $index]
        set feed [[$inst findITerm SI] getNet]
        lappend old_nets [[$consumer getNet] getName]
        $consumer disconnect
        $consumer connect $feed
        dict set chains $chain [lreplace $flops $index $index]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend old_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    unset -nocomplain ::eco_inst($name)
}
puts "removed [llength $eco_removed] registers and clock gates"

# ------------------------------------------------------------ sweep

# Take out the logic that drives nothing any more: gates, buffers of the
# repair and inverters, never registers, clock gates, macros, ties, taps,
# port buffers or the clock tree
proc sweepable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|TIE|TAPCELL|FILLER|DECAP|DHL|DLL)} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

print_stage "sweep"
set swept 0
set swept_by_kind [dict create]
set work $old_nets
set dead_nets 0
while {[llength $work] > 0} {
    set next {}
    foreach net_name [lsort -unique $work] {
        set net [[block] findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        if {[load_count $net] > 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                incr dead_nets
            }
            continue
        }
        set inst [$driver getInst]
        if {![sweepable $inst]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
            } else {
                lappend inputs [$other getName]
            }
        }
        regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7} [[$inst getMaster] getName] -> kind
        dict incr swept_by_kind $kind
        unset -nocomplain ::eco_inst([plain [$inst getName]])
        odb::dbInst_destroy $inst
        incr swept
        foreach other $outputs {
            if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
                unset -nocomplain ::eco_net([plain [$other getName]])
                odb::dbNet_destroy $other
                incr dead_nets
            }
        }
        lappend next {*}$inputs
    }
    set work $next
}
puts "swept $swept cells that drove nothing any more and $dead_nets nets"
dict for {kind count} $swept_by_kind {
    puts [format "  %-10s %5d" $kind $count]
}
set ties_left 0
foreach inst [[block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [load_count $net] == 0} {
            incr ties_left
        }
    }
}
puts "tie cells that drive nothing, kept as they are: $ties_left"

# ------------------------------------------------------------ placement

print_stage "place the new cells near their pins"
set core [[block] getCoreArea]
set position [dict create]
set anchored [dict create]
foreach name $new_cells {
    set inst [inst_named $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 40} {
            lappend nets $net
        }
    }
    dict set anchored $name $nets
}

# Each new cell goes to the mean of the other pins on its nets, the cells of
# the layout fixed and the new ones taken where they stand, for some rounds
set new_set [dict create]
foreach name $new_cells {
    dict set new_set [escaped $name] $name
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach name $new_cells {
    set inst [inst_named $name]
    foreach net [dict get $anchored $name] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {![dict exists $new_set [$other getName]] && [$other isPlaced]} {
                lassign [inst_center $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
}
set start_xy [list [expr {$count ? $sum_x / $count : ([$core xMin] + [$core xMax]) / 2}] \
    [expr {$count ? $sum_y / $count : ([$core yMin] + [$core yMax]) / 2}]]
foreach name $new_cells {
    dict set position $name $start_xy
}
for {set round 0} {$round < 40} {incr round} {
    foreach name $new_cells {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach net [dict get $anchored $name] {
            set nx 0.0
            set ny 0.0
            set nn 0
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                set other_name [$other getName]
                if {[dict exists $new_set $other_name]} {
                    set plain_name [dict get $new_set $other_name]
                    if {$plain_name eq $name} {
                        continue
                    }
                    lassign [dict get $position $plain_name] x y
                } elseif {[$other isPlaced]} {
                    lassign [inst_center $other] x y
                } else {
                    continue
                }
                set nx [expr {$nx + $x}]
                set ny [expr {$ny + $y}]
                incr nn
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    set nx [expr {$nx + ([$box xMin] + [$box xMax]) / 2}]
                    set ny [expr {$ny + ([$box yMin] + [$box yMax]) / 2}]
                    incr nn
                }
            }
            if {$nn > 0} {
                set sx [expr {$sx + $nx / $nn}]
                set sy [expr {$sy + $ny / $nn}]
                incr n
            }
        }
        if {$n > 0} {
            dict set position $name [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
}

# Constant inputs take the nearest tie cell of their value within 15 um, or
# a new one beside them
proc nearest_tie {value xy} {
    set master [expr {$value eq "1" ? "TIEHI" : "TIELO"}]
    set best ""
    set best_distance 1e18
    foreach inst [[block] getInsts] {
        if {![string match ${master}* [[$inst getMaster] getName]]} {
            continue
        }
        set d [distance [inst_center $inst] $xy]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}
set ties_added 0
set kept {}
foreach entry $deferred {
    lassign $entry iterm ref
    if {[lindex $ref 0] ne "C"} {
        lappend kept $entry
        continue
    }
    set inst [$iterm getInst]
    set xy [dict get $position [plain [$inst getName]]]
    lassign [nearest_tie [lindex $ref 1] $xy] tie tie_distance
    if {$tie eq "" || $tie_distance > [dbu 15]} {
        set master [expr {[lindex $ref 1] eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [make_inst $master "eco_tie_$ties_added"]
        dict set position "eco_tie_$ties_added" $xy
        foreach tie_iterm [$tie getITerms] {
            if {[$tie_iterm isOutputSignal]} {
                $tie_iterm connect [new_net "eco_tie_net_$ties_added"]
            }
        }
        incr ties_added
    }
    foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
            $iterm connect [$tie_iterm getNet]
        }
    }
}
set deferred $kept
puts "constant inputs: $ties_added new tie cells"

# Put the new cells where they were estimated and legalize them alone
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
foreach name $new_cells {
    set inst [inst_named $name]
    lassign [dict get $position $name] x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# Global placement moves the new cells alone from there, every other cell
# locked, so that they spread where the routes have room; then they are
# legalized alone
set locked {}
set new_lookup [dict create]
foreach name $new_cells {
    dict set new_lookup $name 1
}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_lookup [plain [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -routability_driven -density [setting PLACE_DENSITY 0.70]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize_only $new_cells
check_placement
set moved_far 0
set total_move 0.0
foreach name $new_cells {
    if {[string match eco_tie_* $name]} {
        continue
    }
    lassign [dict get $position $name] x y
    set d [distance [inst_center [inst_named $name]] [list $x $y]]
    set total_move [expr {$total_move + $d}]
    if {$d > [dbu 10]} {
        incr moved_far
    }
}
puts [format "legalizing moved the new cells %.1f um on average, %d of them over 10 um" \
    [expr {[microns [expr {$total_move / max(1, [llength $new_cells])}]]}] $moved_far]

# ------------------------------------------------------------ ports and clocks

# Input ports: the nearest net that carries the port, through its buffers
proc port_closure {port_name} {
    set bterm [[block] findBTerm $port_name]
    set nets [list [$bterm getNet]]
    set all {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            lappend all $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $all
}

# The net on a pin of the same name of the nearest cell among the given
proc nearest_pin_net {inst candidates pin} {
    set xy [inst_center $inst]
    set best "NULL"
    set best_distance 1e18
    foreach other $candidates {
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set d [distance [inst_center $other] $xy]
        if {$d < $best_distance} {
            set best [$iterm getNet]
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

print_stage "input ports"
set port_nets [dict create]
foreach entry $deferred {
    lassign $entry iterm ref
    set port [lindex $ref 1]
    if {![dict exists $port_nets $port]} {
        dict set port_nets $port [port_closure $port]
    }
    set inst [$iterm getInst]
    set xy [inst_center $inst]
    set best "NULL"
    set best_distance 1e18
    foreach net [dict get $port_nets $port] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
            set there [list [$box xMin] [$box yMin]]
        } else {
            set there [inst_center [$driver getInst]]
        }
        set d [distance $there $xy]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    $iterm connect $best
    puts [format "  %s/%s on %s of %s, %.1f um from its driver" [plain [$inst getName]] \
        [[$iterm getMTerm] getName] [plain [$best getName]] $port [microns $best_distance]]
}

print_stage "clocks of the new registers and clock gates"
# Sinks of each clock by what drives them: the port's own tree, or a gate
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [plain [$inst getName]]]
        }
        if {![regexp {^BUF} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
set new_lookup [dict create]
foreach name $new_cells {
    dict set new_lookup $name 1
}
set flops_by_root [dict create]
set gates_by_root [dict create]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $new_lookup [plain [$inst getName]]]} {
        continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        dict lappend flops_by_root [clock_root [$inst findITerm CLK]] $inst
    } elseif {[string match ICG* $master]} {
        dict lappend gates_by_root [clock_root [$inst findITerm CLK]] $inst
    }
}
foreach entry $clock_refs {
    lassign $entry name clock
    set inst [inst_named $name]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set clock_iterm [$inst findITerm CLK]
    lassign $clock kind source
    if {$kind eq "newgate"} {
        set net [[[inst_named $source] findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            set net [new_net "${source}_eco_GCLK"]
            [[inst_named $source] findITerm GCLK] connect $net
        }
        set how "output of the new gate $source"
    } else {
        set root [expr {$kind eq "port" ? [list port $source] : [list gate $source]}]
        set pool [expr {$is_gate ? $gates_by_root : $flops_by_root}]
        if {![dict exists $pool $root]} {
            error "no sink of $root to take the clock of $name from"
        }
        lassign [nearest_pin_net $inst [dict get $pool $root] CLK] net d
        set how [format "net of the nearest sink of %s, %.1f um away" $root [microns $d]]
    }
    if {[$clock_iterm getNet] ne "NULL"} {
        $clock_iterm disconnect
    }
    $clock_iterm connect $net
    if {!$is_gate && $kind eq "newgate"} {
        continue
    }
    puts "  $name on [plain [$net getName]] ($how)"
}

# A new clock gate takes the buffers that the tree builder gave the nearest
# gate of 1.0 below its output: a buffer beside the gate, then as many leaf
# buffers as that gate has, each over a share of the new flops, so that the
# new flops are clocked about when their neighbours are. The gate itself
# hangs on the leaf net of the nearest gate of 1.0.
proc buffers_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc subtree_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            incr count [subtree_sinks [[$inst findITerm Y] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

proc place_near {inst x y} {
    global core
    set master [$inst getMaster]
    set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

print_stage "buffers below the new clock gates"
set clock_buffers {}
foreach name $new_gates {
    set gate [inst_named $name]
    set gclk [[$gate findITerm GCLK] getNet]
    $gclk setSigType CLOCK
    set root [clock_root [$gate findITerm CLK]]
    set sibling ""
    set sibling_distance 1e18
    set own_sinks [expr {[llength [$gclk getITerms]] - 1}]
    foreach other [dict get $gates_by_root $root] {
        set other_net [[$other findITerm GCLK] getNet]
        if {$other_net eq "NULL" || [llength [buffers_on $other_net]] != 1} {
            continue
        }
        # Only a gate with about as many flops
        set other_sinks [subtree_sinks $other_net]
        if {$other_sinks < $own_sinks / 2 || $other_sinks > 2 * $own_sinks} {
            continue
        }
        set d [distance [inst_center $other] [inst_center $gate]]
        if {$d < $sibling_distance} {
            set sibling $other
            set sibling_distance $d
        }
    }
    if {$sibling eq ""} {
        puts "  $name: no gate of 1.0 with a buffered output near it; its flops stay on its output"
        continue
    }
    set top [lindex [buffers_on [[$sibling findITerm GCLK] getNet]] 0]
    set leaves [buffers_on [[$top findITerm Y] getNet]]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [concat [list $iterm] [inst_center [$iterm getInst]]]
        }
    }
    set base [regsub -all {[^A-Za-z0-9]+} $name _]
    set top_buffer [make_inst [[$top getMaster] getName] "eco_clkbuf_0_$base"]
    lassign [inst_center $gate] gx gy
    place_near $top_buffer $gx $gy
    [$top_buffer findITerm A] connect $gclk
    set top_net [new_net "eco_clknet_0_$base"]
    $top_net setSigType CLOCK
    [$top_buffer findITerm Y] connect $top_net
    lappend clock_buffers "eco_clkbuf_0_$base"
    set count [llength $leaves]
    if {$count == 0} {
        foreach entry $sinks {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $top_net
        }
        puts "  $name: one buffer ([[$top getMaster] getName]) as below [plain [$sibling getName]]"
        continue
    }
    set count [expr {min($count, [llength $sinks])}]
    set by_x [lsort -integer -index 1 $sinks]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * [llength $by_x]) / $count}]
        set last [expr {(($k + 1) * [llength $by_x]) / $count - 1}]
        set share [lrange $by_x $first $last]
        set sx 0
        set sy 0
        foreach entry $share {
            incr sx [lindex $entry 1]
            incr sy [lindex $entry 2]
        }
        set leaf [make_inst [[[lindex $leaves 0] getMaster] getName] "eco_clkbuf_leaf_${k}_$base"]
        place_near $leaf [expr {$sx / [llength $share]}] [expr {$sy / [llength $share]}]
        [$leaf findITerm A] connect $top_net
        set leaf_net [new_net "eco_clknet_leaf_${k}_$base"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        foreach entry $share {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend clock_buffers "eco_clkbuf_leaf_${k}_$base"
    }
    puts "  $name: a [[$top getMaster] getName] and $count [[[lindex $leaves 0] getMaster] getName]\
        as below [plain [$sibling getName]], [format %.1f [microns $sibling_distance]] um away"
}
if {[llength $clock_buffers] > 0} {
    legalize_only $clock_buffers
}
set clock_sinks {}
foreach entry $clock_refs {
    set name [lindex $entry 0]
    set net [[[inst_named $name] findITerm CLK] getNet]
    lappend clock_sinks [list $name [plain [$net getName]]]
}
foreach name $clock_buffers {
    set net [[[inst_named $name] findITerm A] getNet]
    lappend clock_sinks [list $name [plain [$net getName]]]
}

# ------------------------------------------------------------ scan

print_stage "scan enables and chains"
set scan_flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_lookup [plain [$inst getName]]]} {
        lappend scan_flops $inst
    }
}
foreach name $new_scan_flops {
    set inst [inst_named $name]
    lassign [nearest_pin_net $inst $scan_flops SE] net d
    [$inst findITerm SE] connect $net
}

# Group the new scan flops by the clock net they hang on, and put each group
# into the chain of its clock's port at the nearest rising-edge flop that has
# a successor, in a nearest-neighbour order from there
set groups [dict create]
foreach name $new_scan_flops {
    dict lappend groups [clock_root [[inst_named $name] findITerm CLK]] $name
}
proc chain_port_clock {name} {
    set root [clock_root [[inst_named $name] findITerm CLK]]
    while {[lindex $root 0] eq "gate"} {
        set root [clock_root [[inst_named [lindex $root 1]] findITerm CLK]]
    }
    return [lindex $root 1]
}
set stitched {}
dict for {net_name members} $groups {
    set port_clock [chain_port_clock [lindex $members 0]]
    set sx 0
    set sy 0
    foreach name $members {
        lassign [inst_center [inst_named $name]] x y
        incr sx $x
        incr sy $y
    }
    set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    set best ""
    set best_distance 1e18
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $port_clock} {
            continue
        }
        set last [expr {[llength $flops] - 1}]
        set index 0
        foreach flop $flops {
            if {$index < $last && [string match SDFH* [[[inst_named $flop] getMaster] getName]]
                    && [string match SDFH* [[[inst_named [lindex $flops [expr {$index + 1}]]] getMaster] getName]]} {
                set d [distance [inst_center [inst_named $flop]] $centre]
                if {$d < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $d
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no chain on $port_clock for the flops of $net_name"
    }
    lassign $best chain index
    set flops [dict get $chains $chain]
    # Falling-edge flops would have to go last; none of the new ones may fall
    foreach name $members {
        if {[string match SDFL* [[[inst_named $name] getMaster] getName]]} {
            error "$name is a falling-edge flop, which the stitch does not place"
        }
    }
    set order {}
    set here [inst_center [inst_named [lindex $flops $index]]]
    set left $members
    while {[llength $left] > 0} {
        set pick 0
        set pick_distance 1e18
        set i 0
        foreach name $left {
            set d [distance [inst_center [inst_named $name]] $here]
            if {$d < $pick_distance} {
                set pick $i
                set pick_distance $d
            }
            incr i
        }
        set name [lindex $left $pick]
        lappend order $name
        set here [inst_center [inst_named $name]]
        set left [lreplace $left $pick $pick]
    }
    set consumer [scan_consumer $chain $index]
    set feed [$consumer getNet]
    $consumer disconnect
    set previous $feed
    foreach name $order {
        set inst [inst_named $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "${name}_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    $consumer connect $previous
    dict set chains $chain [concat [lrange $flops 0 $index] $order [lrange $flops [expr {$index + 1}] end]]
    lappend stitched [list $chain [lindex $flops $index] [llength $order]]
    puts [format "  %d flops of %s into chain %d after %s, %.1f um away" [llength $order] $net_name \
        $chain [lindex $flops $index] [microns $best_distance]]
}

set record [open [file join $out_dir chains.txt] w]
puts $record "# chain number, clock, length, scan input, scan output, then the flops"
puts $record "# from scan input to scan output as netlist names; each QN drives the next SI"
dict for {chain flops} $chains {
    puts $record "chain $chain [dict get $chain_clock $chain] [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops {
        puts $record "  $flop"
    }
}
close $record

# ------------------------------------------------------------ route and save

print_stage "incremental global route"
global_connect
set overflow [route_globally -end_incremental]
lassign [touched_since $snapshot] touched added removed resized moved
write_lines [file join $out_dir touched_nets.txt] $touched
write_lines [file join $out_dir clock_sinks.txt] $clock_sinks
puts "cells added $added, removed $removed, resized $resized, moved $moved; [llength $touched] nets touched"

read_built_constraints
estimate_parasitics -global_routing
write_figures [file join $out_dir figures.txt] $stage_start [list overflow $overflow \
    cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
    nets_touched [llength $touched] swept $swept scan_flops_added [llength $new_scan_flops] \
    clock_gates_added [llength $new_gates] fill_removed $fill_count]
report_checks -path_delay max -scenes slow -digits 1

write_db [file join $out_dir $design.odb]
puts [format "ECO patch done in %d s" [expr {[clock seconds] - $stage_start}]]
