source flow/settings.tcl
source scripts/layout.tcl

# The hand-off abstract and slow-corner Liberty read as a chip would read them (READ_AS=top),
# or the final layout timed flat with the sign-off parasitics (READ_AS=flat), under the same
# small set of port constraints, so that the two can be compared port by port.
set read_as $env(READ_AS)
set top chip_top
set scratch $env(READ_DIR)
file mkdir $scratch

set checked {
  lane_data0[0] lane_clk0 input
  lane_data3[15] lane_clk3 input
  lane_ctrl1[1] lane_clk1 input
  reg_wdata[0] reg_clk input
  release_strobe core_clk input
  capture_in[0] core_clk input
  sample_data[0] core_clk output
  sample_data[63] core_clk output
  sample_valid core_clk output
  reg_rdata[31] reg_clk output
  capture_out[143] core_clk output
}

proc port_constraints {derated} {
  foreach {name period} {core_clk 13.02 lane_clk0 13.02 lane_clk1 13.02 lane_clk2 13.02 lane_clk3 13.02 reg_clk 20.0} {
    create_clock -name $name -period $period [get_ports $name]
  }
  # propagated at the top too, so that the model's clock tree paths count
  set_propagated_clock [all_clocks]
  if {$derated} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_input_transition 0.1 [all_inputs]
  set_load 0.01 [all_outputs]
  foreach {port clock direction} $::checked {
    if {$direction eq "input"} {
      set_input_delay 2.0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 2.0 -clock $clock [get_ports $port]
    }
  }
}

if {$read_as eq "top"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $handoff_dir/$design.lef
  read_liberty $slow_lib
  read_liberty $handoff_dir/${design}_$slow_corner.lib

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
  set inst [[ord::get_db_block] findInst u_$design]
  set inst_box [$inst getBBox]
  puts [format "handoff read: %s placed at (%.2f, %.2f), %.2f x %.2f um, %d ports" $design \
    [expr {[$inst_box xMin] / 1000.0}] [expr {[$inst_box yMin] / 1000.0}] $width $height [dict size $buses]]
  puts "handoff read: $pin_count signal pin bits in the abstract"
  port_constraints 0
} elseif {$read_as eq "flat"} {
  read_layout $final_dir/$design.def
  read_liberty $slow_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_spef $env(READ_SPEF)
  port_constraints 1
} else {
  error "handoff read: READ_AS is top or flat, not $read_as"
}

# setup and hold slack at each checked port
puts ""
puts [format "%-18s %-10s %-7s %10s %10s" port clock kind "setup (ns)" "hold (ns)"]
foreach {port clock direction} $checked {
  set pin [get_ports $port]
  if {$direction eq "input"} {
    set setup [get_property [lindex [find_timing_paths -from $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $pin -path_delay min] 0] slack]
  } else {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  }
  if {$setup eq "" || $hold eq ""} {
    error "handoff read: no path at $port in the $read_as reading"
  }
  puts [format "%-18s %-10s %-7s %10.3f %10.3f" $port $clock $direction $setup $hold]
}
