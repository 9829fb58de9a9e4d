# Clock-gated flip-flop share

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set build    [setting BUILD_DIR [file join $root build mfit_1g25]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set netlist  [setting CHECK_NETLIST [file join $build final mfit.v]]
set limit    [setting GATED_LIMIT_PCT 90]

if {![file exists $netlist]} {
    puts "FAIL missing netlist $netlist"
    exit 1
}

# Read the kit views and the final netlist
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $platform lef $macro.lef]
}
puts "reading $netlist"
suppress_message ORD 2011
if {[catch {read_verilog $netlist; link_design mfit} message]} {
    puts "FAIL netlist does not link: $message"
    exit 1
}
set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters. The result is the
# first other source: a clock gate, another cell, a port or nothing.
proc clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            foreach port [$net getBTerms] {
                return [list port [$port getName]]
            }
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list cell $master]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none loop]
}

# Sort every flip-flop by the source of its clock
set flops 0
set gated 0
set gates_used [dict create]
set ungated [dict create]
set ungated_units [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        continue
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        puts "FAIL $master has no CLK pin ([$inst getName])"
        exit 1
    }
    lassign [clock_source [$clock_pin getNet]] kind source
    if {$kind eq "gate"} {
        incr gated
        dict set gates_used $source 1
    } else {
        dict incr ungated "$kind $source"
        regexp {^[^.]+} [string map {\\ ""} [$inst getName]] unit
        dict incr ungated_units $unit
    }
}

if {$flops == 0} {
    puts "FAIL no flip-flops in $netlist"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "%d flip-flops, %d behind %d clock gates (%.2f%%)" $flops $gated [dict size $gates_used] $share]
puts "ungated flip-flops by clock source"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "  %6d  %s" $count $source]
}
puts "ungated flip-flops by unit"
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated_units] 0 19] {
    puts [format "  %6d  %s" $count $unit]
}

if {$share < $limit} {
    puts [format "FAIL gated share %.2f%% is below %s%%" $share $limit]
    exit 1
}
puts [format "PASS gated share %.2f%% is at least %s%%" $share $limit]
