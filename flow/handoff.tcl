source flow/settings.tcl

# one mode and corner in each session, or the views of the fast corner take the slow clock-to-output times
set mode $env(HANDOFF_MODE)
set corner $env(HANDOFF_CORNER)
define_corners $corner
read_liberty -corner $corner [dict get $corner_libs $corner]
foreach lib $sram_libs {
  read_liberty -corner $corner $lib
}
read_db $final_dir/$design.odb
set model_dir $handoff_dir/model
file mkdir $model_dir

# The model is timed without the driving cells of the constraints, which would count the
# port driver into every arc of the view.
set channel [open $env(SDC_FILE) r]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set model_sdc $model_dir/${mode}_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set channel [open $model_dir/${mode}_$corner.clocks w]
foreach clock [all_clocks] {
  puts $channel [format "%s %.2f" [get_name $clock] [get_property $clock period]]
}
close $channel

read_spef -corner $corner $handoff_dir/${design}_$corner.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_${mode}_$corner $model_dir/${mode}_$corner.lib
