# Parasitics of the final layout

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file  $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set_thread_count 1

# Read the final layout
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $platform lef $macro.lef]
}
puts "reading $def_file"
read_def $def_file

# Extract with the kit's rules and write the SPEF
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef_file
puts "wrote $spef_file"
