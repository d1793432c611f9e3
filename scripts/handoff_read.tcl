source flow/settings.tcl
source scripts/layout.tcl

# The hand-off abstract and the late and early timing views of one mode and corner read as a chip
# would read them (READ_AS=top), or the final layout timed flat with the sign-off parasitics
# (READ_AS=flat), under the same port constraints, so that the two can be compared port group by
# port group. Each session writes the worst setup and hold slack of every group to READ_OUT.
set read_as $env(READ_AS)
set mode $env(READ_MODE)
set corner $env(READ_CORNER)
set scratch $env(READ_DIR)
set top chip_top
file mkdir $scratch

# port groups: name, ports, clock in func, direction
set groups {
  lane0_data lane_data0* lane_clk0 input
  lane0_ctrl lane_ctrl0* lane_clk0 input
  lane1_data lane_data1* lane_clk1 input
  lane1_ctrl lane_ctrl1* lane_clk1 input
  lane2_data lane_data2* lane_clk2 input
  lane2_ctrl lane_ctrl2* lane_clk2 input
  lane3_data lane_data3* lane_clk3 input
  lane3_ctrl lane_ctrl3* lane_clk3 input
  reg_in {reg_req reg_write reg_addr* reg_wdata*} reg_clk input
  reg_out {reg_ack reg_rdata*} reg_clk output
  release_strobe release_strobe core_clk input
  capture_in capture_in* core_clk input
  capture_out capture_out* core_clk output
  sample_data sample_data* core_clk output
  sample_valid sample_valid core_clk output
  core_rst_n core_rst_n core_clk input
  lane_rst_n0 lane_rst_n0 lane_clk0 input
  lane_rst_n1 lane_rst_n1 lane_clk1 input
  lane_rst_n2 lane_rst_n2 lane_clk2 input
  lane_rst_n3 lane_rst_n3 lane_clk3 input
  reg_rst_n reg_rst_n reg_clk input
  scan_in scan_in* core_clk input
  scan_en scan_en core_clk input
  scan_out scan_out* core_clk output
}
# the clocks' periods as the mode's late view states them in its header
set view_file $handoff_dir/${design}_${mode}_${corner}_late.lib
set channel [open $view_file r]
set header [read $channel 2000]
close $channel
if {![regexp {Clock periods of the mode's constraints: (.*?)\. \*/} $header -> listed]} {
  error "handoff read: $view_file states no clock periods"
}
set periods [dict create]
foreach entry [split $listed ","] {
  if {![regexp {^\s*(\S+) ([0-9.]+) ns\s*$} $entry -> name period]} {
    error "handoff read: can't read the clock period '$entry' in $view_file"
  }
  dict set periods $name $period
}
if {$mode eq "shift"} {
  if {![dict exists $periods test_clk]} {
    error "handoff read: $view_file states no period for test_clk"
  }
  set test_period [dict get $periods test_clk]
}
dict unset periods test_clk

# clocks of the mode, on their ports and propagated, so that the views' clock tree paths count
proc reading_clocks {} {
  if {$::mode eq "func"} {
    dict for {name period} $::periods {
      create_clock -name $name -period $period [get_ports $name]
    }
  } else {
    create_clock -name test_clk -period $::test_period [get_ports core_clk]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
}

# the same port environment in both readings
proc port_constraints {} {
  set_input_transition 0.1 [all_inputs]
  set_load 0.01 [all_outputs]
  foreach {group ports clock direction} $::groups {
    set clock [expr {$::mode eq "func" ? $clock : "test_clk"}]
    set pins [get_ports $ports]
    if {[string match *_rst_n* $group]} {
      # the constraints bound the resets from the port on, with no delay outside
      set_input_delay 0.0 -clock $clock $pins
    } elseif {$direction eq "input"} {
      set_input_delay 2.0 -clock $clock $pins
    } else {
      set_output_delay 2.0 -clock $clock $pins
    }
  }
}

if {$read_as eq "top"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $handoff_dir/$design.lef
  read_liberty [dict get $corner_libs $corner]
  read_liberty -max $handoff_dir/${design}_${mode}_${corner}_late.lib
  read_liberty -min $handoff_dir/${design}_${mode}_${corner}_early.lib

  # an empty top that holds the block, its ports named as the block's
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "handoff read: $handoff_dir/$design.lef holds no $design"
  }
  set buses [dict create]
  set pin_count 0
  foreach mterm [$master getMTerms] {
    set kind [$mterm getSigType]
    if {$kind eq "POWER" || $kind eq "GROUND"} continue
    incr pin_count
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range [expr {[llength $bits] > 0 ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set channel [open $scratch/$top.v w]
  puts $channel "module $top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_$design ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $scratch/$top.v
  link_design $top

  # floorplan and placement of the block alone
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 200}] [expr {$height + 200}]] \
    -core_area [list 50 50 [expr {$width + 150}] [expr {$height + 150}]]
  make_tracks
  place_macro -macro_name u_$design -location {100 100} -orientation R0
  puts "handoff read: $pin_count signal pin bits in the abstract"

  reading_clocks
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 1 [get_ports test_mode]
  }
  port_constraints
} elseif {$read_as eq "flat"} {
  read_layout $final_dir/$design.def
  define_corners $corner
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }

  # The block's own constraints give the mode, derates and exceptions. Their port delays, port
  # environment and uncertainty give way to the reading's.
  set sdc_dir [expr {[info exists ::env(READ_SDC_DIR)] ? $::env(READ_SDC_DIR) : "constraints"}]
  set channel [open $sdc_dir/${design}_$mode.sdc r]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_uncertainty)\s.*$} \
    $constraints "" constraints
  set flat_sdc $scratch/flat.sdc
  set channel [open $flat_sdc w]
  puts -nonewline $channel $constraints
  close $channel
  set ::clock_tree_built 1
  read_sdc $flat_sdc
  set_clock_uncertainty 0 [all_clocks]
  port_constraints
  read_corner_spef $corner $env(READ_SPEF) $final_dir/$design.def "handoff read"
} else {
  error "handoff read: READ_AS is top or flat, not $read_as"
}

# worst setup and hold slack of each group; "none" where no path is timed
proc worst_slack {ports direction delay} {
  set pins [get_ports $ports]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  set port ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set port [get_full_name [get_property $path_end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  return [list [format %.3f $worst] $port]
}

set channel [open $env(READ_OUT) w]
foreach {group ports clock direction} $groups {
  if {$mode eq "func" && [string match scan_* $group]} continue
  lassign [worst_slack $ports $direction max] setup setup_port
  lassign [worst_slack $ports $direction min] hold hold_port
  set line [format "%-16s %-6s %-8s %-8s %-20s %-20s" $group $direction $setup $hold $setup_port $hold_port]
  puts "handoff read: $line"
  puts $channel $line
}
close $channel
