source flow/settings.tcl

# one mode and the slow corner, with the constraints' derates and the hand-off parasitics
set mode $env(REPORT_MODE)
set sdc_file [expr {[info exists env(REPORT_SDC)] ? $env(REPORT_SDC) : "constraints/${design}_$mode.sdc"}]
set spef_file $handoff_dir/${design}_$slow_corner.spef
set report_file $handoff_dir/clocks_${mode}_$slow_corner.rpt
foreach path [list $sdc_file $spef_file $final_dir/$design.odb] {
  if {![file readable $path]} {
    error "clock report: cannot read $path"
  }
}

define_corners $slow_corner
read_liberty -corner $slow_corner $slow_lib
foreach lib $sram_libs {
  read_liberty -corner $slow_corner $lib
}
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner $slow_corner $spef_file
report_worst_slack -max

proc lib_cell {inst} {
  return [get_lib_cells -of_objects [get_cells [get_full_name $inst]]]
}

# The clock's network, walked from its source through the pins that carry it: buffers and
# inverters make up the tree, clock gates and muxes are listed, and every other cell is a sink.
proc walk {clock} {
  set block [ord::get_db_block]
  set kinds [dict create buffer 0 gate {} mux {}]
  set depth 0
  set sinks 0
  set front {}
  foreach source [get_property [get_clocks $clock] sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $name] getNet]}]
    lappend front [list $net 0]
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq "" || [lsearch -exact [lmap carried [get_property $pin clocks] { get_name $carried }] $clock] < 0} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set cell [lib_cell $inst]
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend outputs [$other getNet]
          }
        }
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          dict incr kinds buffer
        } elseif {[regexp {dlclkp|mux} $master]} {
          # a mux that the mode's case analysis sets to another clock stops this one
          set passed 0
          foreach output $outputs {
            foreach driver [$output getITerms] {
              if {[$driver getInst] ne $inst || ![$driver isOutputSignal]} continue
              set carried [lmap each [get_property [get_pins [$driver getName]] clocks] { get_name $each }]
              if {[lsearch -exact $carried $clock] >= 0} {
                set passed 1
              }
            }
          }
          if {!$passed} continue
          dict lappend kinds [expr {[regexp {mux} $master] ? "mux" : "gate"}] "[$inst getName] ($master)"
        } else {
          incr sinks
          set depth [expr {max($depth, $level)}]
          continue
        }
        foreach output $outputs {
          lappend next [list $output [expr {$level + 1}]]
        }
      }
    }
    set front $next
  }
  return [list $sinks $depth $kinds]
}

# worst transition at the clock pins of the clock's registers, latches and macros
proc worst_clock_slew {clock} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

set channel [open $report_file w]
puts $channel "clock report, mode $mode, $slow_corner with the derates of $sdc_file"
puts $channel "layout $final_dir/$design.odb, parasitics $spef_file"
puts $channel "periods: [join [lmap clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  format "%s %.2f ns" $clock [get_property [get_clocks $clock] period] }] {, }]"
puts $channel ""
puts $channel [format "%-10s %6s %6s %6s %8s %8s %8s  %s" clock sinks depth cells latest earliest skew "worst clock pin slew"]
puts $channel [format "%-10s %6s %6s %6s %8s %8s %8s  %s" "" "" "" "" (ns) (ns) (ns) (ns)]
set details {}
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
foreach clock [lsort $names] {
  lassign [walk $clock] sinks depth kinds
  if {$sinks == 0} {
    error "clock report: $clock reaches no sink"
  }
  with_output_to_variable latency [list report_clock_latency -clock $clock -digits 3]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n\s+(-?[\d.]+)\s+skew} $latency -> earliest latest skew]} {
    error "clock report: cannot read the latency report of $clock:\n$latency"
  }
  lassign [worst_clock_slew $clock] slew slew_pin
  set cells [expr {[dict get $kinds buffer] + [llength [dict get $kinds gate]] + [llength [dict get $kinds mux]]}]
  puts $channel [format "%-10s %6d %6d %6d %8.3f %8.3f %8.3f  %.3f at %s" $clock $sinks $depth $cells $latest $earliest \
    $skew $slew $slew_pin]
  lappend details $clock $kinds $latency
}

foreach {clock kinds latency} $details {
  puts $channel ""
  puts $channel "$clock: [dict get $kinds buffer] buffers and inverters"
  foreach kind {gate mux} label {"clock gates" "clock muxes"} {
    puts $channel "  $label: [llength [dict get $kinds $kind]]"
    foreach name [dict get $kinds $kind] {
      puts $channel "    $name"
    }
  }
  # the timer's own report, without its log messages
  foreach line [split [string trimright $latency] \n] {
    if {![string match {\[*} $line]} {
      puts $channel $line
    }
  }
}
close $channel
puts "clock report: $report_file"

# the mode's constraints as the timer holds them, every period, delay and reference resolved
if {[info exists env(REPORT_RESOLVED_SDC)]} {
  write_sdc -no_timestamp $env(REPORT_RESOLVED_SDC)
}
