# Layout pictures

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file $::env(IMAGE_DEF)
set out_dir  $::env(IMAGE_DIR)
file mkdir $out_dir

# Read the layout
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $platform lef $macro.lef]
}
read_def $def_file

proc draw_pictures {} {
    global out_dir
    # About 600 pixels across, small enough for the README
    set width [microns_of [[[ord::get_db_block] getBBox] getDX]]
    set resolution [expr {$width / 560.0}]

    # Draw the cells and macros, without wires or pin markers
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution $resolution [file join $out_dir layout.png]
    puts "wrote [file join $out_dir layout.png]"

    # Placement density map over the same view
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement ShowLegend 1
    save_image -resolution $resolution [file join $out_dir density.png]
    puts "wrote [file join $out_dir density.png]"
}

proc microns_of {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The pictures need the viewer, which runs the procedure and closes again
gui::show draw_pictures false
