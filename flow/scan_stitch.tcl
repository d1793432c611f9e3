# runs after global placement, since the chains and the scan_en tree follow the cells' places

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_pin {flop} {
  foreach pin {CLK CLK_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$flop getName] has no clock pin"
}

# Walks from a clock pin back through buffers, inverters and clock gates to the
# root of its tree: a port, or a clock mux that drives the net. Returns the name of
# the port or mux and whether the flop captures on the falling edge there.
proc clock_domain {flop} {
  set iterm [clock_pin $flop]
  set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[$flop getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $falling]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set falling [expr {$falling ^ [get_property $cell is_inverter]}]
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return [list [$inst getName] $falling]
    }
  }
}

# orders places {x y item} along rows of the given height, alternately west to east and east to west
proc serpentine {places row} {
  set keyed {}
  foreach place $places {
    lassign $place x y item
    set band [expr {$y / $row}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# The sign-off netlist reader refuses a cell and a net of the same name, so each new name is
# checked against the other kind.
proc make_cell {master name location} {
  if {[$::block findNet $name] ne "NULL"} {
    error "cell $name would share its name with a net"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not make $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "net $name would share its name with a cell"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not make net $name"
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [make_net "[$flop getName]_scan"]
  }
  return [$q getNet]
}

proc tied {net} {
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  return [expr {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 0}]
}

proc midpoint {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}
set domain_of [dict create]
set members [dict create]
foreach flop $flops {
  set domain [clock_domain $flop]
  dict set domain_of $flop $domain
  dict lappend members $domain $flop
}

# Every chain starts and ends on the rising scan clock, and a chain that passes from a rising
# to a falling edge loses a bit there, so falling-edge flops would need chains of their own.
set scan_domain [list $scan_clock 0]
if {![dict exists $members $scan_domain]} {
  error "no scan flops on the rising edge of $scan_clock"
}
dict for {domain insts} $members {
  lassign $domain root falling
  puts "scan: [llength $insts] flops on $root[expr {$falling ? " (falling)" : ""}]"
  if {$falling} {
    error "[llength $insts] scan flops on the falling edge of $root, which the chains cannot take"
  }
}

# synchronizer pairs
# A chain that leaves a first stage for anything but its own second stage gives the first stage
# a second load, which fails the crossing check. Each first stage therefore travels with the
# flop that its Q feeds, found by the register names of the synchronizers.
proc second_stage {flop} {
  set stages {}
  set net [[$flop findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::domain_of $inst]} {
        lappend stages $inst
      }
    }
  }
  if {[llength $stages] != 1 || ![regexp {(sync|reset)_stage2} [[lindex $stages 0] getName]]} {
    error "[$flop getName] feeds no single second stage"
  }
  set stage [lindex $stages 0]
  if {[dict get $::domain_of $stage] ne [dict get $::domain_of $flop]} {
    error "[$flop getName] and [$stage getName] are on different clocks"
  }
  return $stage
}

set partner [dict create]
set second_stages [dict create]
foreach flop $flops {
  if {[regexp {(^|\.)(sync|reset)_stage1([^a-z0-9_]|$)} [$flop getName]]} {
    set stage [second_stage $flop]
    dict set partner $flop $stage
    dict set second_stages $stage $flop
  }
}
puts "scan: [dict size $partner] synchronizer pairs"

# units of one flop or one pair, placed by their midpoint
set places [dict create]
foreach flop $flops {
  if {[dict exists $second_stages $flop]} continue
  set unit [list $flop]
  if {[dict exists $partner $flop]} {
    lappend unit [dict get $partner $flop]
  }
  dict lappend places [dict get $domain_of $flop] [list {*}[midpoint $flop [lindex $unit end]] $unit]
}

# Units of the scan clock are taken in serpentine order, those of the other domains one domain
# after another by mean height, so that lockup latches are few.
set row [expr {50 * $dbu}]
set core [serpentine [dict get $places $scan_domain] $row]
set groups {}
dict for {domain insts} $members {
  if {$domain eq $scan_domain} continue
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [lindex [centre $inst] 1]}]
  }
  lappend groups [list [expr {$height / [llength $insts]}] $domain]
}
set others {}
foreach group [lsort -real -index 0 $groups] {
  set others [concat $others [serpentine [dict get $places [lindex $group 1]] $row]]
}

# splits units into parts of nearly equal flop counts
proc split_units {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set result {}
  set part {}
  set count 0
  foreach unit $units {
    lappend part $unit
    incr count [llength $unit]
    if {$count * $parts >= ([llength $result] + 1) * $total} {
      lappend result $part
      set part {}
    }
  }
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# Each chain runs on the scan clock at both ends, since the scan ports are timed on it. Its share
# of the other domains is put in where the detour from its own path is shortest.
set chains {}
foreach body [split_units $core $scan_chains] detour [split_units $others $scan_chains] {
  if {[llength $body] < 2} {
    error "too few $scan_clock flops for $scan_chains chains"
  }
  set cut 1
  if {[llength $detour] > 0} {
    set entry [lindex $detour 0 0]
    set exit [lindex $detour end end]
    set shortest ""
    for {set index 1} {$index < [llength $body]} {incr index} {
      set before [lindex $body [expr {$index - 1}] end]
      set after [lindex $body $index 0]
      set length [expr {[distance $before $entry] + [distance $exit $after] - [distance $before $after]}]
      if {$shortest eq "" || $length < $shortest} {
        set shortest $length
        set cut $index
      }
    }
  }
  lappend chains [concat {*}[lrange $body 0 [expr {$cut - 1}]] {*}$detour {*}[lrange $body $cut end]]
}

# chain order check
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set links [lindex $chains $chain]
  set last [lindex $links end]
  if {[dict get $domain_of [lindex $links 0]] ne $scan_domain || [dict get $domain_of $last] ne $scan_domain
      || [dict exists $partner $last]} {
    error "scan chain $chain must start and end on $scan_clock and end on no first stage"
  }
  foreach flop [lrange $links 0 end-1] next [lrange $links 1 end] {
    if {[dict exists $partner $flop] && [dict get $partner $flop] ne $next} {
      error "scan chain $chain leaves [$flop getName] for [$next getName]"
    }
  }
}

# stitch
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no scan_in or scan_out port for chain $chain"
  }
  if {[$input getNet] eq "NULL"} {
    $input connect [make_net "scan_in\[$chain\]"]
  }
  set source [$input getNet]
  set previous NULL
  foreach flop [lindex $chains $chain] {
    if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      # lockup latch on the launching clock, open while it is low
      set name "scan_lockup_${chain}_$latches"
      set latch [make_cell $lockup_latch $name [midpoint $previous $flop]]
      [$latch findITerm GATE_N] connect [[clock_pin $previous] getNet]
      [$latch findITerm D] connect $source
      set source [make_net "${name}_out"]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$flop findITerm SCD] connect $source
    set source [output_net $flop]
    set previous $flop
  }

  # the RTL ties scan_out low, directly or through a buffer; that driver gives way to the chain
  set port_net [$output getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] > 1 || ([llength $inputs] == 1 && ![tied [[lindex $inputs 0] getNet]])} {
      error "scan_out\[$chain\] is driven by logic ([$inst getName])"
    }
    $driver disconnect
    if {[llength $inputs] == 1} {
      set tie_net [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
  }
  # the chain's last flop may have no reset, so test_mode gates it to keep scan_out at 0 in operation
  set gate [make_cell $scan_out_gate "scan_out_gate_$chain" [centre $previous]]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm X] connect $port_net
  puts "scan: chain $chain of [llength [lindex $chains $chain]] flops"
}
puts "scan: $scan_chains chains, $latches lockup latches"

# scan_en tree, built bottom up: each level groups its loads by place
set scan_enable [[$block findBTerm scan_en] getNet]
set level 0
while {1} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $scan_group_size} break
  set insts [lsort -unique [lmap iterm $loads { $iterm getInst }]]
  set ordered [serpentine [lmap inst $insts { list {*}[centre $inst] $inst }] [expr {$row * (1 << (2 * $level))}]]
  set pins [dict create]
  foreach iterm $loads {
    dict lappend pins [$iterm getInst] $iterm
  }
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_group_size} {
    set cluster [lrange $ordered $first [expr {$first + $scan_group_size - 1}]]
    set x 0
    set y 0
    foreach inst $cluster {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set name "scan_enable_${level}_$group"
    set buffer [make_cell $scan_buffer "${name}_buffer" [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]]
    set net [make_net $name]
    foreach inst $cluster {
      foreach iterm [dict get $pins $inst] {
        $iterm connect $net
      }
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable
    incr group
  }
  puts "scan: scan_en level $level, $group buffers"
  incr level
}
global_connect
