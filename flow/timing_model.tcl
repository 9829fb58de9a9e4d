# Timing model of the finished macro in one mode at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]
set stage_start [clock seconds]

set mode [chosen_mode]
set corner [setting VIEWS_CORNER ""]
if {$corner ni {SS FF TT}} {
    error "VIEWS_CORNER must be SS, FF or TT, not '$corner'"
}
set name ${mode}_$corner

# Load this corner's libraries alone. With both corners in one session the
# fast model took the slow corner's minimum period, and a fast model with
# slow delays would hide hold misses at the top.
print_stage "read the $corner libraries and the finished design"
read_corner_libraries $corner
read_db [file join $source_dir $design.odb]
name_port_nets
read_spef [view_file _$corner.spef]

# Copy the hand-off SDC without its set_driving_cell lines. They name a cell
# of the slow library, and a driver on the clock port can be counted into
# every arc of the model.
print_stage "constraints of mode $mode"
set hand_off [view_file _$mode.sdc]
set model_sdc [file join $work_dir ${design}_$name.sdc]
set sdc_in [open $hand_off]
set sdc_out [open $model_sdc w]
set dropping 0
set dropped 0
while {[gets $sdc_in line] >= 0} {
    if {!$dropping && [regexp {^\s*set_driving_cell\M} $line]} {
        set dropping 1
        incr dropped
    }
    if {!$dropping} {
        puts $sdc_out $line
    }
    if {$dropping && ![regexp {\\$} $line]} {
        set dropping 0
    }
}
close $sdc_in
close $sdc_out
puts "left out $dropped set_driving_cell commands"
read_sdc $model_sdc
puts [format "%s: setup %.1f ps, hold %.1f ps at %s" $mode [worst_slack -max] [worst_slack -min] $corner]

print_stage "timing model"
set lib_file [view_file _$name.lib]
write_timing_model -library_name ${design}_$name -cell_name $design $lib_file
drop_generator_line $lib_file

print_stage "check the model"
check_liberty $lib_file $hand_off
step_done "timing model $mode $corner" $stage_start
views_verdict
