set die_box [$block getDieArea]
set die_right [microns [$die_box xMax]]
set die_top [microns [$die_box yMax]]

# A part that keeps an earlier release's slot places its signal pins from that release's pin
# table (pin_table, written by scripts/pin_table.py), shape for shape, whatever the macro places.
# The supply pins come from the power grid.
if {[info exists pin_table]} {
  set channel [open $pin_table r]
  set placed 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name use layer_name x_min y_min x_max y_max status
    if {$use ne "SIGNAL"} continue
    set bterm [$block findBTerm $name]
    set layer [[$db getTech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pins: table $pin_table names $name on $layer_name, which the design or the kit lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    # DEF's FIXED is the database's FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: $pin_table has no place for [$bterm getName]"
    }
  }
  puts "pins: $placed signal pins placed from $pin_table"
  return
}

proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bit [$bterm getName]
    set index [string range $bit [string length $name] end]
    if {$bit eq $name} {
      lappend bits [list 0 $bit]
    } elseif {[string first $name $bit] == 0 && [regexp {^\[(\d+)\]$} $index -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# places pins in order from the start point along an edge, each step apart
proc place_pin_row {pins edge start step} {
  set position $start
  foreach pin $pins {
    switch $edge {
      west { set layer $::pin_layer_horizontal; set location [list 0 $position] }
      east { set layer $::pin_layer_horizontal; set location [list $::die_right $position] }
      south { set layer $::pin_layer_vertical; set location [list $position 0] }
      north { set layer $::pin_layer_vertical; set location [list $position $::die_top] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

proc centred_row {pins edge centre step} {
  return [place_pin_row $pins $edge [expr {$centre - ([llength $pins] - 1) * $step / 2.0}] $step]
}

# west: one group per lane tile, lane 0 lowest, each with its clock in the middle
set lane_step [expr {4 * 0.68}]
for {set lane 0} {$lane < 4} {incr lane} {
  set data [port_bits lane_data$lane]
  set pins [concat [lrange $data 0 7] [port_bits lane_clk$lane] [port_bits lane_rst_n$lane] \
    [lrange $data 8 end] [port_bits lane_ctrl$lane]]
  centred_row $pins west [expr {$core_bottom + ($lane + 0.5) * $lane_pitch}] $lane_step
}
centred_row [port_bits release_strobe] west [expr {$core_bottom + 2 * $lane_pitch}] $lane_step

# east: the output register sits at the east edge of the south band
centred_row [concat [port_bits sample_data] [port_bits sample_valid]] east \
  [expr {($core_bottom + $south_band_top) / 2.0}] $lane_step

# north: capture out over the channel, the register port east of it
set channel_centre [expr {($channel_left + $channel_right) / 2.0}]
set end [centred_row [port_bits capture_out] north $channel_centre $pin_pitch]
set register_pins {}
foreach port {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {
  set register_pins [concat $register_pins [port_bits $port]]
}
place_pin_row $register_pins north [expr {max($end + 20.0, $register_port_left)}] [expr {2 * $pin_pitch}]

# south: capture in under the channel, the core clock under the gap between stages 2 and 1
centred_row [port_bits capture_in] south $channel_centre $pin_pitch
set clock_x [dict get $gap_west_of [expr {min(2, $stage_count - 1)}]]
centred_row [concat [port_bits core_clk] [port_bits core_rst_n]] south $clock_x [expr {4 * $pin_pitch}]
set scan_pins [concat [port_bits test_mode] [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
place_pin_row $scan_pins south [expr {$clock_x + $gap / 2.0 + 20.0}] [expr {2 * $pin_pitch}]
