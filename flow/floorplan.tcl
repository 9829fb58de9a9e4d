# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
set out_dir [file join $build floorplan]
file mkdir $out_dir

print_stage "read the netlist"
read_kit_lefs
read_slow_corner
read_verilog $netlist
link_design $design

# Swap the flops first, so that the outline counts the scan flops' area
print_stage "scan flip-flops"
source [file join [file dirname [info script]] scan_swap.tcl]

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
set utilization [setting CORE_UTILIZATION 63]
set aspect      [setting CORE_ASPECT_RATIO 1.6]
set margin      [setting CORE_MARGIN 1.08]
set width_step  0.432
set height_step 0.54
print_stage "outline"
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
# Solve (aspect*H - 2m)(H - 2m) = area for the die height H
set core_target [expr {($cell_area + $macro_area) * 100.0 / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_width  [expr {$width_step * round(($aspect * $die_height - 2.0 * $margin) / $width_step)}]
set core_height [expr {$height_step * round(($die_height - 2.0 * $margin) / $height_step)}]
puts [format "core for %s%%: %.1f um2, die %.3f x %.3f um at %s:1" \
    $utilization $core_target [expr {$aspect * $die_height}] $die_height $aspect]
puts [format "rounded to %.3f um steps across and %.2f um steps up: core %.3f x %.3f um" \
    $width_step $height_step $core_width $core_height]

set outline [open [file join $out_dir outline.mk] w]
puts $outline "export CORE_WIDTH = [format %.3f $core_width]"
puts $outline "export CORE_HEIGHT = [format %.3f $core_height]"
close $outline

set frozen [frozen_outline]
if {[llength $frozen] == 2} {
    lassign $frozen core_width core_height
    puts "the outline is frozen at $core_width x $core_height um"
}
set core_width  [format %.3f $core_width]
set core_height [format %.3f $core_height]
set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]
layout_settings

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Round a macro corner to a grid, down or up
proc snap {value step direction} {
    set units [expr {$value / $step}]
    if {$direction eq "down"} {
        set units [expr {floor($units + 1e-6)}]
    } else {
        set units [expr {ceil($units - 1e-6)}]
    }
    return [format %.3f [expr {$units * $step}]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]]]
}

print_stage "macros"
set ring_banks  [insts_of_master $ring_master]
set store_banks [insts_of_master $store_master]
if {[llength $ring_banks] != 8 || [llength $store_banks] != 2} {
    error "expected 8 $ring_master and 2 $store_master, found [llength $ring_banks] and [llength $store_banks]"
}
set ring_macro_w  [microns [[[lindex $ring_banks 0] getMaster] getWidth]]
set ring_macro_h  [microns [[[lindex $ring_banks 0] getMaster] getHeight]]
set store_macro_w [microns [[[lindex $store_banks 0] getMaster] getWidth]]
set ring_band     [setting RING_BAND 10.0]
set ring_channel  [setting RING_CHANNEL 10.0]
set store_channel [setting STORE_CHANNEL 18.0]

# Tile ring: two rows of two facing pairs (MY, R0) under the north band.
# Back-to-back macros and the two rows are spaced by their halos alone. A
# macro's y is kept to the 0.048 um M4 pitch so that its pins meet the tracks,
# and its x to the 0.108 um step of sites and M3 tracks.
set pair_pitch [expr {2.0 * $ring_macro_w + $ring_channel + 2.0 * $macro_halo}]
set north_y [snap [expr {$core_y1 - $ring_band - $ring_macro_h}] 0.048 down]
set south_y [snap [expr {$north_y - 2.0 * $macro_halo - $ring_macro_h}] 0.048 down]
set bank 0
foreach inst $ring_banks {
    set row  [expr {$bank / 4}]
    set pair [expr {($bank % 4) / 2}]
    set side [expr {$bank % 2}]
    set x [expr {$core_x0 + $pair * $pair_pitch + $side * ($ring_macro_w + $ring_channel)}]
    set x [snap $x 0.108 [expr {$side ? "up" : "down"}]]
    set x [expr {max($x, $core_x0)}]
    put_macro $inst $x [expr {$row ? $south_y : $north_y}] [expr {$side ? "R0" : "MY"}]
    incr bank
}

# Parameter store: both banks facing west, in the south-east corner
set east_x [snap [expr {$core_x1 - $store_macro_w}] 0.108 down]
set west_x [snap [expr {$east_x - $store_channel - $store_macro_w}] 0.108 down]
set store_y [snap $core_y0 0.048 up]
put_macro [lindex $store_banks 0] $west_x $store_y R0
put_macro [lindex $store_banks 1] $east_x $store_y R0

print_stage "pins"
suppress_message PPL 70
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread pins evenly from one end to the other, in the order given
proc place_pin_row {pins layer edge from to} {
    global die_width die_height
    set count [llength $pins]
    set step [expr {($to - $from) / max($count - 1, 1)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        if {$edge eq "top"} {
            set location [list $along $die_height]
        } else {
            set location [list 0 $along]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "  %3d pins on %-5s %s from %.2f to %.2f um, %.3f um apart" \
        $count $edge $layer $from $to $step]
}

set ring_x1 [expr {$core_x0 + 2.0 * $pair_pitch - $macro_halo}]
set vector_pins [concat [bus vec_data 64] vec_valid vec_ready]
set param_pins  [concat [bus par_data 128] par_valid par_ready]
place_pin_row $vector_pins M5 top [expr {$core_x0 + 1.0}] [expr {$ring_x1 - 1.0}]
place_pin_row $param_pins M5 top [expr {$west_x - $macro_halo}] [expr {$core_x1 - 1.0}]

# Everything else on the west edge, below the tile ring
set west_pins [concat [bus scan_in 16] [bus scan_out 16] scan_en clk rst_n \
    reg_clk reg_rst_n reg_req reg_write [bus reg_addr 12] [bus reg_wdata 32] \
    reg_ack [bus reg_rdata 32]]
set placed [concat $vector_pins $param_pins $west_pins]
foreach bterm [[block] getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
place_pin_row $west_pins M4 left [expr {$core_y0 + 1.0}] [expr {$south_y - $macro_halo - 1.0}]

# Read the constraints on the swapped flops, whose exceptions name their pins
read_sdc $sdc_file

print_stage "taps"
tapcell -distance [setting TAP_DISTANCE 25] \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

print_stage "power grid"
source [file join [file dirname [info script]] pdn.tcl]

print_stage "report"
report_design_area
write_db $floorplan_db
write_def [file join $out_dir $design.def]
puts [format "floorplan done in %d s" [expr {[clock seconds] - $stage_start}]]
