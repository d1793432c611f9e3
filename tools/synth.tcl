source flow/settings.tcl

set top $env(SYNTH_TOP)
set sdc_file $env(SDC_FILE)
set sources $argv
if {[llength $sources] == 0} {
  error "no RTL files given"
}
file mkdir $synth_dir

set_thread_count $thread_count

# libraries, macros last since the first sets the units
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set_dont_use $dont_use

# registers keep their names and polarity, so the RTL check and the equivalence check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options [list -top $top]
foreach folder [expr {[info exists env(SYNTH_INCLUDES)] ? $env(SYNTH_INCLUDES) : ""}] {
  lappend options -include $folder
}
foreach define [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}] {
  lappend options -define $define
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# gatesyn's layout estimate ran about 2 ns short of the placed design on the long sums,
# so synthesis alone times against a larger setup uncertainty
# (2.5 ns, unless the settings or SYNTH_MARGIN give another)
if {[info exists env(SYNTH_MARGIN)]} {
  set synthesis_margin $env(SYNTH_MARGIN)
} elseif {![info exists synthesis_margin]} {
  set synthesis_margin 2.5
}
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.4 + $synthesis_margin}] $clock
}

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $synth_dir/stages

report_results > $synth_dir/results.txt
report_cell_usage > $synth_dir/cells.txt
report_checks -path_count 5 > $synth_dir/paths.txt
write_netlist $netlist
