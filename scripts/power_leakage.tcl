# Leakage of the final layout by corner

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file $::env(POWER_DEF)
set corner   $::env(LEAKAGE_CORNER)
set_thread_count 1

# Read the layout with one corner's libraries
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $platform lef $macro.lef]
}
set lib_dir [file join $platform lib NLDM]
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set libs [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*]]
        if {[llength $libs] != 1} {
            puts "FAIL no single $group $flavour library at $corner"
            exit 1
        }
        read_liberty [lindex $libs 0]
    }
}

# The SRAMs have a typical view only, so their leakage is the same at every corner
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty [file join $lib_dir $macro.lib]
}
read_def $def_file

# Sum the leakage of the cells by flavour, and of the SRAMs
set totals [dict create LVT 0.0 RVT 0.0 SLVT 0.0 SRAM 0.0]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} {
        continue
    }
    if {[string match fakeram* $cell]} {
        set kind SRAM
    } elseif {[string match *_SL $cell]} {
        set kind SLVT
    } elseif {[string match *_L $cell]} {
        set kind LVT
    } elseif {[string match *_R $cell]} {
        set kind RVT
    } else {
        puts "FAIL $cell has no known flavour"
        exit 1
    }
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    dict set totals $kind [expr {[dict get $totals $kind] + $leakage}]
}
set cells [expr {[dict get $totals LVT] + [dict get $totals RVT] + [dict get $totals SLVT]}]
foreach kind {LVT RVT SLVT} {
    puts [format "LEAKAGE %s %s %.4f mW" $corner $kind [expr {1e3 * [dict get $totals $kind]}]]
}
puts [format "LEAKAGE %s cells %.4f mW" $corner [expr {1e3 * $cells}]]
puts [format "LEAKAGE %s SRAMs %.4f mW (estimate, typical view)" $corner [expr {1e3 * [dict get $totals SRAM]}]]
