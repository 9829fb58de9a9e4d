# Core utilization

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root          [file normalize [file join [file dirname [info script]] ..]]
set build         [setting BUILD_DIR [file join $root build mfit_1g25]]
set platform      [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set stage         [setting CHECK_STAGE floorplan]
set def_file      [setting CHECK_DEF [file join $build $stage mfit.def]]
set target        [setting CORE_UTILIZATION 63]
set tolerance     [setting CORE_UTILIZATION_TOLERANCE 2.0]

if {$stage ni {floorplan final}} {
    puts "FAIL unknown stage $stage (floorplan or final)"
    exit 1
}
if {![file exists $def_file]} {
    puts "FAIL missing layout $def_file"
    exit 1
}

# Read the layout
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
if {$block eq "NULL"} {
    puts "FAIL cannot read $def_file"
    exit 1
}

# Sum cell, tap, macro and fill area over the core, in um2
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 count 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
        set kind fill
    } elseif {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* [$master getName]]} {
        set kind taps
    } else {
        set kind cells
        dict incr areas count
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_box [$block getCoreArea]
set core [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
if {$core <= 0 || [dict get $areas count] == 0} {
    puts "FAIL no core or no cells in $def_file"
    exit 1
}

# Print the areas
puts [format "%s: core %.3f x %.3f um, %d cells" $stage \
    [expr {double([$core_box dx]) / $dbu}] [expr {double([$core_box dy]) / $dbu}] [dict get $areas count]]
puts [format "  %-22s %10s %8s" area um2 core]
foreach {kind label} {cells "standard cells" taps "tap cells" macros "macros" fill "filler and decap"} {
    set value [dict get $areas $kind]
    puts [format "  %-22s %10.1f %7.2f%%" $label $value [expr {100.0 * $value / $core}]]
}
set use [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core}]
set with_taps [expr {$use + 100.0 * [dict get $areas taps] / $core}]
puts [format "%s utilization %.2f%% (cells and macros), %.2f%% with taps" $stage $use $with_taps]

# Hold the floorplan to the target; the final figure is for the record
if {$stage eq "final"} {
    exit 0
}
if {abs($use - $target) > $tolerance} {
    puts [format "FAIL floorplan utilization %.2f%% is outside %s +- %s%%" $use $target $tolerance]
    exit 1
}
puts [format "PASS floorplan utilization %.2f%% is within %s +- %s%%" $use $target $tolerance]
