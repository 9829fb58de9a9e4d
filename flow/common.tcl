# Layout set-up common to the stages

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design       mfit
set root         [file normalize [file join [file dirname [info script]] ..]]
set build        [setting BUILD_DIR [file join $root build $design]]
set platform     [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set netlist      [setting SYNTH_NETLIST_FILES [file join $build synth $design.v]]
set sdc_file     [setting SDC_FILE [file join $root constraints ${design}_func.sdc]]
set floorplan_db [file join $build floorplan $design.odb]
set place_dir    [file join $build place]

# Pin four threads, so that layout runs can share the build host
set_thread_count 4

set lef_dir [file join $platform lef]
set lib_dir [file join $platform lib NLDM]

proc read_kit_lefs {} {
    global lef_dir
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_lef [file join $lef_dir $macro.lef]
    }
}

# Read the slow corner, LVT first
proc read_slow_corner {} {
    global lib_dir
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach lib [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]] {
                read_liberty $lib
            }
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty [file join $lib_dir $macro.lib]
    }
}

# Place and route settings
set site_name    [setting PLACE_SITE asap7sc7p5t]
set tap_master   [setting TAP_CELL_NAME TAPCELL_ASAP7_75t_L]
set macro_halo   [lindex [setting MACRO_PLACE_HALO 2.0] 0]
set min_layer    [setting MIN_ROUTING_LAYER M2]
set max_layer    [setting MAX_ROUTING_LAYER M7]
set ring_master  fakeram_256x64
set store_master fakeram_256x128

# Keep the repair away from cells the kit reserves and from scan twins,
# which only the scan swap places.
set dont_use_cells [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

# Frozen outline, from the settings or from the configuration's settings file
proc frozen_outline {} {
    global root
    set width [setting CORE_WIDTH ""]
    set height [setting CORE_HEIGHT ""]
    set outline_file [file join $root flow [setting CONFIG mfit_1g25].mk]
    if {($width eq "" || $height eq "") && [file exists $outline_file]} {
        set outline_in [open $outline_file]
        while {[gets $outline_in line] >= 0} {
            regexp {^\s*(?:export\s+)?CORE_WIDTH\s*\??=\s*(\S+)} $line -> width
            regexp {^\s*(?:export\s+)?CORE_HEIGHT\s*\??=\s*(\S+)} $line -> height
        }
        close $outline_in
    }
    if {$width eq "" || $height eq ""} {
        return {}
    }
    return [list $width $height]
}

proc load_wire_model {} {
    global platform
    source [file join $platform setRC.tcl]
}

proc layout_settings {} {
    global min_layer max_layer dont_use_cells
    set_dont_use $dont_use_cells
    set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
    load_wire_model
}

proc print_stage {text} {
    puts "\n== $text ([clock format [clock seconds] -format %H:%M:%S])"
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc insts_of_master {name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# Floorplan regions, from the placed macros and the core
proc floorplan_regions {} {
    global ring_master store_master macro_halo
    set core [[block] getCoreArea]
    set cx0 [microns [$core xMin]]
    set cy0 [microns [$core yMin]]
    set cx1 [microns [$core xMax]]
    set cy1 [microns [$core yMax]]

    set ring_x1 $cx0
    set ring_y0 $cy1
    foreach inst [insts_of_master $ring_master] {
        set box [$inst getBBox]
        set ring_x1 [expr {max($ring_x1, [microns [$box xMax]] + $macro_halo)}]
        set ring_y0 [expr {min($ring_y0, [microns [$box yMin]] - $macro_halo)}]
    }
    set store_x0 $cx1
    set store_y1 $cy0
    foreach inst [insts_of_master $store_master] {
        set box [$inst getBBox]
        set store_x0 [expr {min($store_x0, [microns [$box xMin]] - $macro_halo)}]
        set store_y1 [expr {max($store_y1, [microns [$box yMax]] + $macro_halo)}]
    }
    set solver_x0 [expr {$store_x0 - [setting SOLVER_COLUMN_WIDTH 19.0]}]

    return [list \
        ring        [list $cx0 $ring_y0 $ring_x1 $cy1] \
        south_west  [list $cx0 $cy0 $ring_x1 $ring_y0] \
        middle      [list $ring_x1 $cy0 $solver_x0 $cy1] \
        solver      [list $solver_x0 $cy0 $store_x0 $cy1] \
        north_east  [list $store_x0 $store_y1 $cx1 $cy1] \
        param_store [list $store_x0 $cy0 $cx1 $store_y1]]
}

proc report_region_density {} {
    set site_area 0
    foreach row [[block] getRows] {
        set site [$row getSite]
        set site_area [expr {[microns [$site getWidth]] * [microns [$site getHeight]]}]
        break
    }
    puts [format "%-12s %-30s %10s %10s %8s" region box_um cells_um2 free_um2 density]
    foreach {name box} [floorplan_regions] {
        lassign $box x0 y0 x1 y1
        set cells 0.0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [$inst getLocation] lx ly
            set cx [expr {[microns $lx] + [microns [$master getWidth]] / 2.0}]
            set cy [expr {[microns $ly] + [microns [$master getHeight]] / 2.0}]
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
        set free 0.0
        foreach row [[block] getRows] {
            set rbox [$row getBBox]
            set rx0 [expr {max($x0, [microns [$rbox xMin]])}]
            set rx1 [expr {min($x1, [microns [$rbox xMax]])}]
            set ry [expr {([microns [$rbox yMin]] + [microns [$rbox yMax]]) / 2.0}]
            if {$rx1 > $rx0 && $ry >= $y0 && $ry < $y1} {
                set free [expr {$free + ($rx1 - $rx0) * [microns [$rbox dy]]}]
            }
        }
        set density [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]
        puts [format "%-12s %-30s %10.0f %10.0f %7.1f%%" $name \
            [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $cells $free $density]
    }
}

# Worst setup slack of each timing group, by the ends that define it
proc report_timing_groups {} {
    set groups {
        "Vector-link input"         from {vec_valid vec_data*}
        "vec_ready output"          to   {vec_ready}
        "par_ready input"           from {par_ready}
        "Parameter-link output"     to   {par_valid par_data*}
        "Input stage"               to   {u_input*/D}
        "Lane register to register" to   {g_lane*/D}
        "Accumulate loop"           to   {u_accumulator.sums*/D}
        "Solver"                    to   {u_solver*/D}
        "Sequencer"                 to   {u_sequencer*/D}
        "Interpolator"              to   {u_interp*/D}
        "Register block"            to   {u_regs*/D}
        "SRAM read"                 from {*u_macro/rd_out*}
        "SRAM write"                to   {*u_macro/wd_in* *u_macro/addr_in* *u_macro/we_in* *u_macro/ce_in*}
        "Clock-gate enable"         to   {*/ENA}
    }
    puts [format "%-27s %9s  %s" group "slack ps" endpoint]
    foreach {title side patterns} $groups {
        set ends {}
        foreach pattern $patterns {
            if {[string first / $pattern] < 0} {
                set ends [concat $ends [get_ports -quiet $pattern]]
            } else {
                set ends [concat $ends [get_pins -quiet $pattern]]
            }
        }
        if {[llength $ends] == 0} {
            error "timing group $title matches nothing"
        }
        set paths [find_timing_paths -$side $ends -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "%-27s %9s  %s" $title "none" "no timed path"]
            continue
        }
        set path [lindex $paths 0]
        puts [format "%-27s %9.1f  %s" $title [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
