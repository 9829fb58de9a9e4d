# Threshold flavour share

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
set limit    [setting SLVT_LIMIT_PCT 28]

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
# The check needs masters only, so no Liberty is read.
suppress_message ORD 2011
if {[catch {read_verilog $netlist; link_design mfit} message]} {
    puts "FAIL netlist does not link: $message"
    exit 1
}

# Count standard cells by the suffix of their master
set counts [dict create LVT 0 RVT 0 SLVT 0]
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        incr macros
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
        lappend unknown $master
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]

puts [format "%-6s %8s %7s" flavour cells share]
foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts [format "%-6s %8d %6.2f%%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "%-6s %8d" total $cells]
puts "$macros macros left out"

if {[llength $unknown] > 0} {
    puts "FAIL [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL no standard cells in $netlist"
    exit 1
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$slvt > $limit} {
    puts [format "FAIL SLVT share %.2f%% is above %s%%" $slvt $limit]
    exit 1
}
puts [format "PASS SLVT share %.2f%% is within %s%%" $slvt $limit]
