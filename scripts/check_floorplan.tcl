# Floorplan and scan check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root      [file normalize [file join [file dirname [info script]] ..]]
set build     [setting BUILD_DIR [file join $root build mfit]]
set platform  [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set def_file  [setting CHECK_DEF [file join $build place mfit.def]]
set floorplan_def [setting CHECK_FLOORPLAN_DEF [file join $build floorplan mfit.def]]
set chains    [setting CHECK_CHAINS [file join $build place chains.txt]]

set utilization [setting CORE_UTILIZATION 63]
set tolerance   [setting CORE_UTILIZATION_TOLERANCE 2.0]
set aspect      [setting CORE_ASPECT_RATIO 1.6]
set halo        [lindex [setting MACRO_PLACE_HALO 2.0] 0]
set top_layer   [setting MAX_ROUTING_LAYER M7]
set core_chains 15

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

foreach path [list $def_file $floorplan_def $chains] {
    if {![file exists $path]} {
        puts "FAIL missing input $path"
        exit 1
    }
}

puts "reading $def_file"
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $platform lef $macro.lef]
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# Outline
puts "\n-- outline"
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
check [expr {abs($die_w / $die_h - $aspect) <= 0.01 * $aspect}] \
    [format "outline is %.3f times as wide as tall (target %s)" [expr {$die_w / $die_h}] $aspect]
set frozen_w [setting CORE_WIDTH ""]
set frozen_h [setting CORE_HEIGHT ""]
set outline_file [file join $root flow [setting CONFIG mfit_1g25].mk]
if {($frozen_w eq "" || $frozen_h eq "") && [file exists $outline_file]} {
    set outline_in [open $outline_file]
    while {[gets $outline_in line] >= 0} {
        regexp {^\s*(?:export\s+)?CORE_WIDTH\s*\??=\s*(\S+)} $line -> frozen_w
        regexp {^\s*(?:export\s+)?CORE_HEIGHT\s*\??=\s*(\S+)} $line -> frozen_h
    }
    close $outline_in
}
if {$frozen_w ne "" && $frozen_h ne ""} {
    check [expr {abs($core_w - $frozen_w) < 0.001 && abs($core_h - $frozen_h) < 0.001}] \
        "core equals the frozen outline, $frozen_w x $frozen_h um"
}

# Utilization at the floorplan, macros included, over the core
puts "\n-- utilization at the floorplan"

# Count the cells of the floorplan, after the scan swap and before any
# repair, by their masters; taps are not counted.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set instances 0
set in_components 0
set def_in [open $floorplan_def]
while {[gets $def_in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts "FAIL unknown master $master_name in $floorplan_def"
        exit 1
    }
    if {[string match TAPCELL* $master_name]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr instances
}
close $def_in
if {$instances == 0} {
    puts "FAIL no components in $floorplan_def"
    exit 1
}
set start_use [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "floorplan with scan flops: %d cells, %.1f um2 of cells and %.1f um2 of macros" $instances $cell_area $macro_area]
check [expr {abs($start_use - $utilization) <= $tolerance}] \
    [format "starting utilization %.2f%% is within %s points of %s%%" $start_use $tolerance $utilization]

# Macros
puts "\n-- macros"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set ring {}
set store {}
foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
        fakeram_256x64  { lappend ring $inst }
        fakeram_256x128 { lappend store $inst }
    }
}
check [expr {[llength $ring] == 8 && [llength $store] == 2 && [llength $macros] == 10}] \
    "8 tile-ring and 2 parameter-store macros, no others ([llength $macros] found)"

set grid [expr {max(1, round([[$db getTech] getManufacturingGrid]))}]
set orientations {}
foreach inst $macros {
    set orient [$inst getOrient]
    dict incr orientations "[[$inst getMaster] getName] $orient"
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {$orient eq "R0" || $orient eq "MY"}] "$name is $orient (R0 or MY)"
    check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
    check [expr {[$box yMin] % round(0.048 * $dbu) == 0}] "$name has its M4 pins on the track grid"
    check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                 [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
}
foreach {kind count} $orientations {
    puts "  $count x $kind"
}
set channel [setting RING_CHANNEL 10.0]
set pairs 0
foreach west_bank $ring {
    if {[$west_bank getOrient] ne "MY"} {
        continue
    }
    foreach east_bank $ring {
        set gap [um [expr {[[$east_bank getBBox] xMin] - [[$west_bank getBBox] xMax]}]]
        if {[$east_bank getOrient] eq "R0" && [[$east_bank getBBox] yMin] == [[$west_bank getBBox] yMin] && \
            abs($gap - $channel) < 1.0} {
            incr pairs
        }
    }
}
check [expr {$pairs == 4}] "tile ring in four facing pairs (MY, R0) across a $channel um channel ($pairs found)"
foreach inst $store {
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] faces west"
    check [expr {abs([[$inst getBBox] yMin] - [$core yMin]) < round(0.108 * $dbu)}] \
        "[$inst getName] is flush with the south edge of the core"
}
set east_macro 0
foreach inst $store {
    set east_macro [expr {max($east_macro, [[$inst getBBox] xMax])}]
}
check [expr {[$core xMax] - $east_macro < round(0.108 * $dbu)}] "parameter store is flush with the east edge of the core"
set west_macro [$core xMax]
foreach inst $ring {
    set west_macro [expr {min($west_macro, [[$inst getBBox] xMin])}]
}
check [expr {$west_macro - [$core xMin] < round(0.108 * $dbu)}] "tile ring is flush with the west edge of the core"

# No standard cell within a halo, and no two macros closer than their halos allow
set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu && \
            [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
check [expr {[llength $intruders] == 0}] "no standard cell inside a $halo um macro halo ([llength $intruders] found)"
foreach line [lrange $intruders 0 4] {
    puts "  $line"
}
set crowded 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set abox [$a getBBox]
        set bbox [$b getBBox]
        if {[$abox xMax] + $halo_dbu > [$bbox xMin] && [$bbox xMax] + $halo_dbu > [$abox xMin] && \
            [$abox yMax] + $halo_dbu > [$bbox yMin] && [$bbox yMax] + $halo_dbu > [$abox yMin]} {
            incr crowded
        }
    }
}
check [expr {$crowded == 0}] "macros keep $halo um apart from each other"

# Power grid over the SRAMs
puts "\n-- power grid over the SRAMs"

# Place a master's rectangle as the instance's orientation puts it
proc placed_box {inst rect} {
    set origin [$inst getLocation]
    set x0 [lindex $origin 0]
    set y0 [lindex $origin 1]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set xa [$rect xMin]
    set xb [$rect xMax]
    set ya [$rect yMin]
    set yb [$rect yMax]
    switch -- [$inst getOrient] {
        R0   { return [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]] }
        MY   { return [list [expr {$x0 + $width - $xb}] [expr {$y0 + $ya}] [expr {$x0 + $width - $xa}] [expr {$y0 + $yb}]] }
        MX   { return [list [expr {$x0 + $xa}] [expr {$y0 + $height - $yb}] [expr {$x0 + $xb}] [expr {$y0 + $height - $ya}]] }
        R180 { return [list [expr {$x0 + $width - $xb}] [expr {$y0 + $height - $yb}] [expr {$x0 + $width - $xa}] [expr {$y0 + $height - $ya}]] }
    }
    error "unexpected orientation [$inst getOrient] of [$inst getName]"
}

# Collect the M5 straps and the M4-M5 vias of each supply net
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set vias($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL no supply net $net_name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    dict lappend vias($net_name) [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M5"} {
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Every M5 strap that crosses an SRAM supply stripe must cover it across its
# whole width and carry a via there, or stay clear of it.
set crossings 0
set grazing {}
set unjoined {}
foreach inst $macros {
    foreach net_name {VDD VSS} {
        set mterm [[$inst getMaster] findMTerm $net_name]
        if {$mterm eq "NULL"} {
            lappend unjoined "[$inst getName] has no $net_name pin"
            continue
        }
        set stripes {}
        foreach mpin [$mterm getMPins] {
            foreach rect [$mpin getGeometry] {
                if {[[$rect getTechLayer] getName] eq "M4"} {
                    lappend stripes [placed_box $inst $rect]
                }
            }
        }
        foreach strap $straps($net_name) {
            lassign $strap sx0 sy0 sx1 sy1
            foreach stripe $stripes {
                lassign $stripe px0 py0 px1 py1
                if {$sy0 > $py0 || $sy1 < $py1} {
                    continue
                }
                set overlap [expr {min($sx1, $px1) - max($sx0, $px0)}]
                if {$overlap <= 0} {
                    continue
                }
                set where [format "%s %s at x = %.3f, y = %.3f um" [$inst getName] $net_name [um $sx0] [um $py0]]
                if {$overlap < $sx1 - $sx0} {
                    lappend grazing [format "%s: strap overlaps the stripe by %.3f um of %.3f" $where [um $overlap] [um [expr {$sx1 - $sx0}]]]
                    continue
                }
                incr crossings
                set joined 0
                set centre [expr {($sx0 + $sx1) / 2}]
                set candidates {}
                if {[dict exists $vias($net_name) $centre]} {
                    set candidates [dict get $vias($net_name) $centre]
                }
                foreach via $candidates {
                    lassign $via vx0 vy0 vx1 vy1
                    if {$vx0 >= $sx0 && $vx1 <= $sx1 && $vy0 >= $py0 && $vy1 <= $py1} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    lappend unjoined "$where: no M4-M5 via"
                }
            }
        }
    }
}
puts "  $crossings crossings of M5 straps over SRAM supply stripes"
check [expr {$crossings > 0}] "M5 straps cross the SRAM supply stripes"
check [expr {[llength $grazing] == 0}] \
    "no M5 strap overlaps an SRAM supply stripe by less than its width ([llength $grazing] found)"
foreach line [lrange $grazing 0 4] {
    puts "  $line"
}
check [expr {[llength $unjoined] == 0}] "every strap over an SRAM supply stripe joins it by a via ([llength $unjoined] missing)"
foreach line [lrange $unjoined 0 4] {
    puts "  $line"
}

# Pins
puts "\n-- pins"
set north {}
set west {}
set elsewhere {}
set high_pins {}
set layer_rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[dict get $layer_rank $layer] > [dict get $layer_rank $top_layer] || $layer eq "M1"} {
                lappend high_pins "$name on $layer"
            }
        }
    }
    if {[$box yMax] == [$die yMax]} {
        lappend north [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west $name
    } else {
        lappend elsewhere $name
    }
}
set north_order {}
foreach entry [lsort -integer -index 1 $north] {
    lappend north_order [lindex $entry 0]
}
set expected {}
for {set i 0} {$i < 64} {incr i} {
    lappend expected "vec_data\[$i\]"
}
lappend expected vec_valid vec_ready
for {set i 0} {$i < 128} {incr i} {
    lappend expected "par_data\[$i\]"
}
lappend expected par_valid par_ready
set first_difference -1
for {set i 0} {$i < max([llength $expected], [llength $north_order])} {incr i} {
    if {[lindex $expected $i] ne [lindex $north_order $i]} {
        set first_difference $i
        break
    }
}
check [expr {$first_difference < 0}] "north edge holds exactly the 196 link pins in the frozen order, west to east"
if {$first_difference >= 0} {
    puts "  place [expr {$first_difference + 1}] from the west: expected [lindex $expected $first_difference],\
          found [lindex $north_order $first_difference]"
}
check [expr {[llength $elsewhere] == 0}] "every other pin is on the west edge ([llength $west] there, [llength $elsewhere] elsewhere: [lrange $elsewhere 0 4])"
check [expr {[llength $high_pins] == 0}] "signal pins lie on M2 to $top_layer ([lrange $high_pins 0 4])"

# Routing layers
puts "\n-- routing layers"
check [expr {$top_layer eq "M7"}] "the flow routes signals up to $top_layer (M7 wanted)"
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [dict get $layer_rank [[$shape getTechLayer] getName]] > 7} {
                incr high_wires
            }
        }
    }
}
check [expr {$high_wires == 0}] "no supply wire above M7 ($high_wires found)"
set supply_pin_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        check 0 "$net_name exists"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict set supply_pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
check [expr {[dict keys $supply_pin_layers] eq "M7"}] "VDD and VSS pins are M7 straps ([dict keys $supply_pin_layers])"

# Scan
puts "\n-- scan chains"
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# The driver of a net, through buffers and inverter pairs
proc net_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst [$inst getName] $inversions]
        }
    }
    return [list none "" $inversions]
}

proc scan_source {iterm} {
    return [net_source [$iterm getNet]]
}

proc port_source {port_name} {
    global block
    return [net_source [[$block findBTerm $port_name] getNet]]
}

set chain_list {}
set chain_in [open $chains]
while {[gets $chain_in line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> number clock length]} {
        lappend chain_list $number
        set chain_clock($number) $clock
        set chain_flops($number) {}
    } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
        lappend chain_flops($number) $flop
    }
}
close $chain_in
check [expr {[llength $chain_list] == $core_chains + 1}] "[expr {$core_chains + 1}] chains ([llength $chain_list] listed)"

set listed [dict create]
set sync_rule {(^|[./])stage[12](\[[0-9]+\])?(\$.*)?$}
foreach number $chain_list {
    set flops $chain_flops($number)
    set wanted [expr {$number == $core_chains ? "reg_clk" : "clk"}]
    set wrong_clock 0
    set broken 0
    set sync_in_chain 0
    set previous [list port "scan_in\[$number\]"]
    foreach flop $flops {
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\[ \\[ \] \\]} $flop]]
        }
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
            puts "  $flop is no scan flop of the layout"
            incr broken
            continue
        }
        set name [$inst getName]
        dict incr listed $name
        if {[clock_port [$inst findITerm CLK]] ne $wanted} {
            incr wrong_clock
        }
        if {[regexp $sync_rule $flop]} {
            incr sync_in_chain
        }
        lassign [scan_source [$inst findITerm SI]] kind source inversions
        if {[list $kind $source] ne $previous || $inversions % 2 != 0} {
            if {$broken == 0} {
                puts "  $name: SI comes from $kind $source through $inversions inverters, not from [lindex $previous 1]"
            }
            incr broken
        }
        set previous [list inst $name]
    }
    lassign [port_source "scan_out\[$number\]"] kind source inversions
    if {[list $kind $source] ne $previous || $inversions % 2 != 0} {
        puts "  scan_out\[$number\] comes from $kind $source through $inversions inverters, not from [lindex $previous 1]"
        incr broken
    }
    check [expr {$wrong_clock == 0 && $broken == 0 && $sync_in_chain == 0 && [llength $flops] > 0}] \
        [format "chain %2d: %5d flops on %s, %d on another clock, %d broken links, %d synchronizer stages" \
            $number [llength $flops] $wanted $wrong_clock $broken $sync_in_chain]
}

# Every flop outside the synchronizers sits in exactly one chain
set outside {}
set plain {}
set twice 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
        if {![dict exists $listed $name]} {
            lappend outside $name
        } elseif {[dict get $listed $name] > 1} {
            incr twice
        }
    } elseif {[string match DFF* $master] && ![regexp $sync_rule [string map {\\ {}} $name]]} {
        lappend plain $name
    }
}
check [expr {[llength $outside] == 0 && $twice == 0}] \
    "every scan flop is in one chain ([llength $outside] left out, $twice listed twice)"
check [expr {[llength $plain] == 0}] \
    "every flop but the synchronizer stages is a scan flop ([llength $plain] plain: [lrange $plain 0 4])"

puts ""
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
