# Scan chain stitching

set core_chains [setting SCAN_CORE_CHAINS 15]
set reg_chain   $core_chains
set chain_file  [file join $place_dir chains.txt]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Order flops along a loop that runs east in the upper half of a band and
# back west in the lower half, so that every chain starts and ends near the
# west edge where its ports are.
proc loop_order {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -real -index 1 [lrange $by_y $half end]]
    set order {}
    foreach entry [concat $upper $lower] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Sort the scan flops by clock
set core_flops {}
set reg_flops {}
set unknown {}
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    set entry [concat [list $inst] [location $inst]]
    switch -- $source {
        clk     { lappend core_flops $entry }
        reg_clk { lappend reg_flops $entry }
        default { lappend unknown [$inst getName] }
    }
}
if {[llength $unknown] > 0} {
    error "scan flops with no clock port traced: [lrange $unknown 0 9]"
}
puts "scan flops: [llength $core_flops] on clk, [llength $reg_flops] on reg_clk"

# Cut the core flops into bands of equal count from south to north
set chains {}
set by_y [lsort -real -index 2 $core_flops]
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $total) / $core_chains}]
    set last  [expr {(($chain + 1) * $total) / $core_chains - 1}]
    lappend chains [list $chain clk [loop_order [lrange $by_y $first $last]]]
}
lappend chains [list $reg_chain reg_clk [loop_order $reg_flops]]

# Falling-edge flops go last, after every rising-edge one
proc rising_first {flops} {
    set rising {}
    set falling {}
    foreach inst $flops {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [concat $rising $falling]
}

# Make the port net's driver a buffer from the last flop
proc drive_scan_out {chain net} {
    set port_name "scan_out\[$chain\]"
    set port_net [[[block] findBTerm $port_name] getNet]
    set driver "NULL"
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead_tie $old_net
        return
    }
    if {$driver ne "NULL"} {
        set old_net $port_net
        $driver disconnect
        remove_dead_tie $old_net
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

# Remove a tie cell that drives nothing any more
proc remove_dead_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set ties {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend ties [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $net
    }
}

# Connect scan_in to the first flop, each QN to the next SI, the last QN to scan_out
set record [open $chain_file w]
puts $record "# chain number, clock, length, scan input, scan output, then the flops"
puts $record "# from scan input to scan output as netlist names; each QN drives the next SI"
foreach chain_entry $chains {
    lassign $chain_entry chain clock flops
    set flops [rising_first $flops]
    set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_in\[$chain\]"]
        [[block] findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    drive_scan_out $chain $previous

    puts $record "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $flops {
        puts $record "  [string map {\\ {}} [$inst getName]]"
    }
    puts [format "  chain %2d on %-7s %5d flops" $chain $clock [llength $flops]]
}
close $record
puts "wrote $chain_file"
