# Pictures of the finished layout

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
source [file join $platform openRoad make_tracks.tcl]

# Route globally with the layers and reserves of the routing stage. The
# congestion map needs a global route made in this session.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 [expr {[info exists ::env(ROUTE_ADJUSTMENT_LOW)] ? $::env(ROUTE_ADJUSTMENT_LOW) : 0.25}]
set_global_routing_layer_adjustment M4-M7 [expr {[info exists ::env(ROUTE_ADJUSTMENT_HIGH)] ? $::env(ROUTE_ADJUSTMENT_HIGH) : 0.15}]

proc microns_of {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc draw_pictures {} {
    global out_dir
    set width [microns_of [[[ord::get_db_block] getBBox] getDX]]

    # Draw the cells, macros and wires about 600 pixels across
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution [expr {$width / 600.0}] [file join $out_dir layout.png]
    puts "wrote [file join $out_dir layout.png]"

    # Map the routing congestion over the cells, larger
    global_route -allow_congestion
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution [expr {$width / 900.0}] [file join $out_dir congestion.png]
    puts "wrote [file join $out_dir congestion.png]"
}

# The pictures need the viewer, which runs the procedure and closes again
gui::show draw_pictures false
