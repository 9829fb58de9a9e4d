# Quick synthesis of one unit

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set parameters [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 2

# Read the SS LVT libraries, which carry the main flavour of the block.
# The RVT sequential library is read only for the clock gate that the RTL
# instantiates, and its other cells are barred below.
read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Bar the same cells as the block's synthesis, and keep registers as written
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* *_ASAP7_75t_R}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options $rtl_files
read_sdc $sdc_file

set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesize, at a shorter period than the clock's where UNIT_PERIOD asks,
# which shows the stage that gives out first
puts "synth_unit: synthesizing $top $parameters"
if {[info exists ::env(UNIT_PERIOD)]} {
    synthesize -period $::env(UNIT_PERIOD)
} else {
    synthesize
}

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# Write the reports
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# Time the register loop that UNIT_LOOP names, such as an accumulator
if {[info exists ::env(UNIT_LOOP)]} {
    set loop {}
    foreach cell [all_registers -cells] {
        if {[string match $::env(UNIT_LOOP) [get_full_name $cell]]} {
            lappend loop $cell
        }
    }
    puts "synth_unit: [llength $loop] registers in the loop $::env(UNIT_LOOP)"
    report_checks -from $loop -to $loop -path_count 3 > $out_dir/loop.rpt
}
puts "synth_unit: reports in $out_dir"
