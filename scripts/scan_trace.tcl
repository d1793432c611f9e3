# buffers are known from the cell Liberty, which the caller reads
proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [get_lib_cells -quiet $name]
    set buffer_masters($name) [expr {[llength $cell] == 1 && [get_property $cell is_buffer]}]
  }
  return $buffer_masters($name)
}

proc is_inverter {master} {
  global inverter_masters
  set name [$master getName]
  if {![info exists inverter_masters($name)]} {
    set cell [get_lib_cells -quiet $name]
    set inverter_masters($name) [expr {[llength $cell] == 1 && [get_property $cell is_inverter]}]
  }
  return $inverter_masters($name)
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_latch {master} {
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"
    && [$master findMTerm CLK] eq "NULL" && [$master findMTerm CLK_N] eq "NULL"
    && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan loads of a net, through buffers: {port NAME}, {flop INST} or {latch INST}
# repair may put inverter pairs on a chain link; a load reached through an odd number of them is an error
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        if {$inverted} { error "scan_out [$bterm getName] is reached through an odd number of inverters" }
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $master]} {
        if {$inverted} { error "[$inst getName] is reached through an odd number of inverters" }
        lappend loads [list flop $inst]
      } elseif {$pin eq "D" && [is_latch $master]} {
        if {$inverted} { error "[$inst getName] is reached through an odd number of inverters" }
        lappend loads [list latch $inst]
      } elseif {[is_buffer $master]} {
        lappend pending [output_net $inst] $inverted
      } elseif {[is_inverter $master]} {
        lappend pending [output_net $inst] [expr {!$inverted}]
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        # the gate that holds scan_out at 0 outside test mode passes the chain on input A
        lappend pending [output_net $inst] $inverted
      }
    }
  }
  return $loads
}

# 1 where the net carries scan_en through buffers and an even number of inverters, -1 where inverted, 0 elsewhere
proc scan_enable_polarity {net} {
  global scan_enable_nets
  if {$net eq "NULL"} {
    return 0
  }
  if {![info exists scan_enable_nets($net)]} {
    set reached 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal]} continue
      if {[is_buffer $master] || [is_inverter $master]} {
        set sign [expr {[is_inverter $master] ? -1 : 1}]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set reached [expr {$sign * [scan_enable_polarity [$input getNet]]}]
          }
        }
      }
    }
    set scan_enable_nets($net) $reached
  }
  return $scan_enable_nets($net)
}

proc from_scan_enable {net} {
  return [expr {[scan_enable_polarity $net] == 1}]
}

# Returns a dict with flops (instance names in shift order), latches, and error,
# which is empty for a whole chain.
proc trace_scan_chain {block index} {
  set chain [dict create flops {} latches 0 error ""]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    dict set chain error "scan_in\[$index\] missing or unconnected"
    return $chain
  }
  set net [$port getNet]
  set limit [llength [$block getInsts]]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      dict set chain error "[llength $loads] scan loads on net [$net getName]"
      return $chain
    }
    lassign [lindex $loads 0] kind load
    switch $kind {
      port {
        if {$load ne "scan_out\[$index\]"} {
          dict set chain error "ends at $load"
        }
        return $chain
      }
      latch {
        dict incr chain latches
      }
      flop {
        if {![from_scan_enable [[$load findITerm SCE] getNet]]} {
          dict set chain error "SCE of [$load getName] not driven from scan_en"
          return $chain
        }
        dict lappend chain flops [$load getName]
      }
    }
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      dict set chain error "Q of [$load getName] unconnected"
      return $chain
    }
    if {[llength [dict get $chain flops]] + [dict get $chain latches] > $limit} {
      dict set chain error "loop"
      return $chain
    }
  }
}
