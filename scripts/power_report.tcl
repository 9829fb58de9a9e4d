# Standard-cell power of one workload window

set platform  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set window    $::env(POWER_WINDOW)
set def_file  $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set sdc_file  $::env(POWER_SDC)
set saif_file $::env(POWER_SAIF)
set json_file $::env(POWER_JSON)
set scope     $::env(POWER_SCOPE)
set_thread_count 1

# Read the layout with the typical corner (TT, 0.7 V, 25 C)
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
        foreach lib [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_2*]] {
            read_liberty $lib
        }
    }
}
# The SRAMs have a typical view only, which also serves this corner.
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty [file join $lib_dir $macro.lib]
}
puts "$window: reading the layout"
read_def $def_file
read_spef $spef_file
read_sdc $sdc_file

# Annotate the window's activity
puts "$window: reading $saif_file"
read_saif -scope $scope $saif_file
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL $window: no annotation summary"
    exit 1
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $unannotated > 0.01 * $pins} {
    puts "FAIL $window: $unannotated of $pins pins have no activity from the simulation"
    exit 1
}

# Report power by group
puts "$window: power"
report_power -digits 6
report_power -digits 6 -format json > $json_file
puts "$window: wrote $json_file"

# Write the power of every cell but fill and taps, for the breakdown by unit
if {[info exists ::env(POWER_INSTANCES)]} {
    set instances_file $::env(POWER_INSTANCES)
    set cells [get_cells * -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"]
    puts "$window: power of [llength $cells] cells"
    report_power -instances $cells -digits 9 -format json > $instances_file
    puts "$window: wrote $instances_file"
}
