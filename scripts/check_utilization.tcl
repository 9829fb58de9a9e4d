# Core utilization

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root          [file normalize [file join [file dirname [info script]] ..]]
set build         [setting BUILD_DIR [file join $root build mfit]]
set platform      [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set floorplan_def [setting CHECK_FLOORPLAN_DEF [file join $build floorplan mfit.def]]
set final_def     [setting CHECK_FINAL_DEF [file join $build final mfit.def]]
set target        [setting CORE_UTILIZATION 63]
set tolerance     [setting CORE_UTILIZATION_TOLERANCE 2.0]

foreach path [list $floorplan_def $final_def] {
    if {![file exists $path]} {
        puts "FAIL missing layout $path"
        exit 1
    }
}

# Cell, tap and macro area of one layout, and the core area, in um2
proc layout_areas {def_file} {
    global platform
    puts "reading $def_file"
    set db [odb::dbDatabase_create]
    odb::read_lef $db [file join $platform lef asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        odb::read_lef $db [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        odb::read_lef $db [file join $platform lef $macro.lef]
    }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL"} {
        puts "FAIL cannot read $def_file"
        exit 1
    }
    set block [$chip getBlock]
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
    set core [$block getCoreArea]
    dict set areas core [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    dict set areas core_size [format "%.3f x %.3f um" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    odb::dbDatabase_destroy $db
    return $areas
}

proc print_areas {stage areas} {
    set core [dict get $areas core]
    puts "$stage: core [dict get $areas core_size], [dict get $areas count] cells"
    puts [format "  %-22s %10s %8s" area um2 core]
    foreach {kind label} {cells "standard cells" taps "tap cells" macros "macros" fill "filler and decap"} {
        set value [dict get $areas $kind]
        puts [format "  %-22s %10.1f %7.2f%%" $label $value [expr {100.0 * $value / $core}]]
    }
}

# Floorplan
set start [layout_areas $floorplan_def]
print_areas floorplan $start
if {[dict get $start core] <= 0 || [dict get $start count] == 0} {
    puts "FAIL no core or no cells in $floorplan_def"
    exit 1
}
set start_use [expr {100.0 * ([dict get $start cells] + [dict get $start macros]) / [dict get $start core]}]
set start_with_taps [expr {$start_use + 100.0 * [dict get $start taps] / [dict get $start core]}]
puts [format "floorplan utilization %.2f%% (cells and macros), %.2f%% with taps" $start_use $start_with_taps]

# Final layout, for the record
set end [layout_areas $final_def]
print_areas final $end
if {[dict get $end core] <= 0 || [dict get $end count] == 0} {
    puts "FAIL no core or no cells in $final_def"
    exit 1
}
set end_use [expr {100.0 * ([dict get $end cells] + [dict get $end macros]) / [dict get $end core]}]
set end_with_taps [expr {$end_use + 100.0 * [dict get $end taps] / [dict get $end core]}]
puts [format "final utilization %.2f%% (cells and macros), %.2f%% with taps" $end_use $end_with_taps]

if {abs($start_use - $target) > $tolerance} {
    puts [format "FAIL floorplan utilization %.2f%% is outside %s +- %s%%" $start_use $target $tolerance]
    exit 1
}
puts [format "PASS floorplan utilization %.2f%% is within %s +- %s%%" $start_use $target $tolerance]
