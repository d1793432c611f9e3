source flow/settings.tcl
source flow/parasitics.tcl

# one corner in each session, or the views of the fast corner take the slow clock-to-output times
set corner $env(HANDOFF_CORNER)
define_corners $corner
read_liberty -corner $corner [dict get $corner_libs $corner]
foreach lib $sram_libs {
  read_liberty -corner $corner $lib
}
read_db $final_dir/$design.odb
file mkdir $handoff_dir

# The model is timed without the driving cells of the constraints, which would count the
# port driver into every arc of the view.
set channel [open $env(SDC_FILE) r]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set model_sdc $handoff_dir/model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

extract_corners [list $corner] $handoff_dir
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
