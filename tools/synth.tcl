# Synthesis of mfit

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# Read the SS libraries, LVT first because the first library sets the units
# and the main flavour. The SRAM views come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

# Read the technology and cell views for the wire estimate
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# Bar the platform's small cells, the scan flops, which come in at layout,
# latches and every flop without a scan twin (DFFHQx4 has Q where SDFH has
# only QN).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# Keep every register under its RTL name and polarity. Sign-off matches the
# netlist to the RTL register by register and can't follow registers that are
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules so that cells carry their unit's name, while
# logic is still optimized across their borders.
set_keep_hierarchy -all -across

set_reset_inputs {rst_n reg_rst_n}
# Defines of the configuration's design record, NAME=VALUE apart by spaces
set define_args {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend define_args -define $define
    }
}
puts "defines: [expr {[llength $define_args] ? $define_args : {none}}]"
read_rtl -top mfit {*}$define_args $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, including any that is always enabled
set_dont_touch [get_cells -hierarchical u_icg]

puts "synthesizing [llength $rtl_files] RTL files into $out_dir"
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/mfit.v
write_register_record -flat $out_dir/registers.tsv

# Reports
puts "writing reports"
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# Count cells by unit and by threshold flavour
set units {u_input u_ring u_sequencer g_lane[0].u_lane g_lane[1].u_lane g_lane[2].u_lane
           u_weight_table u_accumulator u_solver u_param_store u_interp u_regs u_reg_port}
set unit_cells [dict create]
set unit_area [dict create]
set flavour_cells [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set owner top
    foreach unit $units {
        set length [string length $unit]
        if {[string equal -length $length $unit $name] && [string index $name $length] in {. /}} {
            set owner $unit
            break
        }
    }
    dict incr unit_cells $owner
    set area [get_property $cell area]
    if {![dict exists $unit_area $owner]} {
        dict set unit_area $owner 0.0
    }
    dict set unit_area $owner [expr {[dict get $unit_area $owner] + $area}]
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavour_cells $flavour
    } else {
        dict incr flavour_cells other
    }
    incr total
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-20s %8s %10s" unit cells area_um2]
foreach owner [concat $units top] {
    if {![dict exists $unit_cells $owner]} continue
    puts $report [format "%-20s %8d %10.1f" $owner [dict get $unit_cells $owner] [dict get $unit_area $owner]]
}
puts $report [format "%-20s %8d" total $total]
puts $report ""
puts $report [format "%-20s %8s %7s" flavour cells share]
dict for {flavour count} $flavour_cells {
    puts $report [format "%-20s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

set report [open $out_dir/units.rpt]
puts [read $report]
close $report
