source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor(double($value) / $step + 1e-9) * $step}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# core size
# Utilization counts cells, taps and macros against the whole core. The taps follow the
# free core area, one per 2 x tap_distance of row, so the core is solved for them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set tap_master [$db findMaster $tap_cell]
set tap_density [expr {[microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]
# A part that keeps an earlier release's slot gives that core as a setting (core_size, width and
# height in um), and the floorplan check judges the netlist's utilization in it.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um as set, utilization at sizing %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area * (1.0 - $tap_density) + $tap_density * $core_width * $core_height) / ($core_width * $core_height)}]]
} else {
  set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_density)) / ($utilization - $tap_density)}]
  set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
}

set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $die_margin_x}] [expr {$core_top + $die_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro columns
set table_low [find_macro $sram_table *u_table_low*]
set table_high [find_macro $sram_table *u_table_high*]
set stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_stage} continue
  if {![regexp {(\d+)\D*(u_history|u_coefficients)} [$inst getName] -> stage role]} {
    error "[$inst getName] is neither a history nor a coefficient SRAM"
  }
  dict set stages $stage $role $inst
}
set stage_count [dict size $stages]
if {$stage_count < 2 || $stage_count > 4} {
  error "the floorplan holds two to four noise stages, the netlist has $stage_count"
}
for {set stage 0} {$stage < $stage_count} {incr stage} {
  if {![dict exists $stages $stage u_history] || ![dict exists $stages $stage u_coefficients]} {
    error "noise stage $stage lacks an SRAM"
  }
}

set table_width [microns [[$table_low getMaster] getWidth]]
set table_height [microns [[$table_low getMaster] getHeight]]
set stage_width [microns [[$db findMaster $sram_stage] getWidth]]
set stage_height [microns [[$db findMaster $sram_stage] getHeight]]

# Each SRAM top edge sits 0.8 um above a multiple of 6.9 um. Upper tops are
# snapped down from the field top, lower tops to the nearest such line.
proc sram_top {top} {
  return [expr {[snap_down [expr {$top - $::sram_top_offset}] $::sram_grid] + $::sram_top_offset}]
}

proc place_sram {inst x top orientation} {
  set height [microns [[$inst getMaster] getHeight]]
  set x [snap $x $::site_width]
  set y [snap [expr {$top - $height}] 0.005]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_column {upper lower x} {
  set lower_height [microns [[$lower getMaster] getHeight]]
  place_sram $upper $x [sram_top $::field_top] MX
  set lower_top [expr {$::field_bottom + $lower_height}]
  set snapped [sram_top $lower_top]
  if {$lower_top - $snapped > $::sram_grid / 2} {
    set snapped [expr {$snapped + $::sram_grid}]
  }
  place_sram $lower $x $snapped R0
}

# The tables either head the field as its west column, with the capture channel east of them,
# or stand side by side in the north band (table_place north), each with a gap east of it for
# its second port. The channel then runs from the lane tiles' east edge.
set table_place [expr {[info exists table_place] ? $table_place : "field"}]
set gap_count [expr {$stage_count - 1}]
if {$table_place eq "north"} {
  set row_width [expr {$stage_count * $stage_width}]
  set table_top [sram_top [expr {$core_top - $edge_margin - $table_clearance}]]
  set field_top [expr {$table_top - $table_height - $north_strip}]
  set field_bottom [expr {$field_top - 2 * $stage_height - $logic_channel}]
  # lane tiles of a given area (lane_tile_area) take their width from the south band's height
  if {[info exists lane_tile_area]} {
    set south_band [expr {$field_bottom - $soft_halo - $core_bottom}]
    set lane_tile_width [expr {ceil($lane_tile_area / ($south_band / 4.0) / $site_width) * $site_width}]
    puts [format "floorplan: lane tiles %.2f x %.2f um" $lane_tile_width [expr {$south_band / 4.0}]]
  }
  set field_left [expr {$core_left + $lane_tile_width}]
  set room [expr {$core_right - $edge_margin - $field_left}]
} else {
  set row_width [expr {$table_width + $stage_count * $stage_width}]
  set room [expr {$core_width - 2 * $edge_margin}]
}

# the gaps give way first, down to their minimum, then the capture channel
set spare [expr {$room - $row_width - $channel_width - $gap_count * $gap_width}]
set gap $gap_width
set channel $channel_width
if {$spare < 0} {
  set gap [expr {max($gap_minimum, $gap_width + $spare / $gap_count)}]
  set spare [expr {$room - $row_width - $channel - $gap_count * $gap}]
}
if {$spare < 0} {
  set channel [expr {$channel + $spare}]
  set spare 0
}

# beside a north-band table row, the stage gaps take what the field leaves over
if {$table_place eq "north" && $spare > 0} {
  set gap [expr {$gap + $spare / $gap_count}]
  set spare 0
}
if {$channel < 0.8 * $channel_width} {
  error [format "SRAM field does not fit: capture channel %.1f um" $channel]
}
puts [format "floorplan: %d noise stages, gaps %.1f um, capture channel %.1f um" $stage_count $gap $channel]

if {$table_place eq "north"} {
  puts [format "floorplan: tables %.1f to %.1f um, field %.1f to %.1f um, south band %.1f um" \
    [expr {$table_top - $table_height}] $table_top $field_bottom $field_top [expr {$field_bottom - $soft_halo - $core_bottom}]]
  set channel_left $field_left
  set x [expr {$channel_left + $channel}]
} else {
  set field_top [expr {$core_top - $edge_margin - $north_band}]
  set field_bottom [expr {$field_top - 2 * $table_height - $logic_channel}]
  set x [expr {$core_left + $edge_margin + $spare / 2.0}]
  place_column $table_high $table_low $x
  set channel_left [expr {$x + $table_width}]
  set x [expr {$channel_left + $channel}]
}
set channel_right [expr {$channel_left + $channel}]

# stage columns from the highest stage in the west to stage 0 in the east
set gap_boxes {}
set gap_west_of [dict create]
for {set stage [expr {$stage_count - 1}]} {$stage >= 0} {incr stage -1} {
  place_column [dict get $stages $stage u_history] [dict get $stages $stage u_coefficients] $x
  set x [expr {$x + $stage_width}]
  if {$stage > 0} {
    set centre [expr {$x + $gap / 2.0}]
    dict set gap_west_of $stage $centre
    lappend gap_boxes [list [expr {$centre - $gap / 2.0}] $field_bottom [expr {$centre + $gap / 2.0}] $field_top]
    set x [expr {$x + $gap}]
  }
}

# the tables' row in the north band, at the end named by table_end
set register_port_left $channel_right
if {$table_place eq "north"} {
  set pair_width [expr {2 * ($table_width + $table_gap)}]
  # the register port stands beside the tables' first ports, at the west end of the row
  if {$table_end eq "east"} {
    set x [expr {$core_right - $edge_margin - $pair_width}]
    set register_port_left [expr {$x - $register_port_width}]
  } else {
    set x $channel_right
    set register_port_left [expr {$channel_right + $pair_width}]
  }
  if {$x < $channel_right || $x + $pair_width > $core_right - $edge_margin + 0.01} {
    error [format "the tables do not fit in the north band between %.1f and %.1f um" $channel_right \
      [expr {$core_right - $edge_margin}]]
  }
  foreach table [list $table_low $table_high] {
    place_sram $table $x $table_top R0
    set x [expr {$x + $table_width}]
    lappend gap_boxes [list $x [expr {$table_top - $table_height}] [expr {$x + $table_gap}] $table_top]
    set x [expr {$x + $table_gap}]
  }
}

# soft halos and gaps keep the placer out but let repair buffers in
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -soft -region [list \
    [expr {max($core_left, [microns [$box xMin]] - $soft_halo)}] \
    [expr {max($core_bottom, [microns [$box yMin]] - $soft_halo)}] \
    [expr {min($core_right, [microns [$box xMax]] + $soft_halo)}] \
    [expr {min($core_top, [microns [$box yMax]] + $soft_halo)}]]
}
foreach box $gap_boxes {
  create_blockage -soft -region $box
}

# the capture channel keeps most of its room for the capture repeaters
create_blockage -max_density $channel_density -region [list $channel_left $field_bottom $channel_right $field_top]

# the south band below the SRAM field holds the four lane tiles, lane 0 lowest
set south_band_top [expr {$field_bottom - $soft_halo}]
set lane_pitch [expr {($south_band_top - $core_bottom) / 4.0}]

source flow/pins.tcl

# taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_minimum

# Taps are stepped from the start of each row, so the stretch before a macro can end
# up to twice the tap distance from the last tap. Such row ends get a tap of their own.
set row_taps [dict create]
set tap_status PLACED
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    set tap_status [$inst getPlacementStatus]
  }
}
set reach [expr {round($tap_distance * $dbu)}]
set tap_width [$tap_master getWidth]
set end_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $row_taps [$box yMin]]} {
    foreach centre [dict get $row_taps [$box yMin]] {
      if {$centre > [$box xMin] && $centre < [$box xMax]} {
        lappend centres $centre
      }
    }
  }
  if {[llength $centres] == 0} continue
  set centres [lsort -integer $centres]
  set ends {}
  if {[lindex $centres 0] - [$box xMin] > $reach} {
    lappend ends [$box xMin]
  }
  if {[$box xMax] - [lindex $centres end] > $reach} {
    lappend ends [expr {[$box xMax] - $tap_width}]
  }
  foreach x $ends {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_END_$end_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus $tap_status
    incr end_taps
  }
}
puts "floorplan: $end_taps taps at row ends"

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

source flow/pdn.tcl

source flow/scan_replace.tcl

# units held to their places in the bands: the lane tiles at the west edge, the register
# port beside the channel in the north band, and the capture stages at the channel's ends
proc hold_in_region {name prefix x_min y_min x_max y_max} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($x_min * $::dbu)}] [expr {round($y_min * $::dbu)}] \
    [expr {round($x_max * $::dbu)}] [expr {round($y_max * $::dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $prefix found for $name"
  }
  # gates that synthesis left without the unit's name join when all their inputs come from the group
  set members [dict create]
  foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
  set grown 1
  set absorbed 0
  while {$grown} {
    set grown 0
    foreach inst [$::block getInsts] {
      if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr inputs
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} { set inside 0; break }
      }
      if {$inputs > 0 && $inside} {
        $group addInst $inst
        dict set members [$inst getName] 1
        incr absorbed
        set grown 1
      }
    }
  }
  puts "floorplan: $count cells of $prefix and $absorbed gates behind them held in $name"
}

for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {$core_bottom + $lane * $lane_pitch}]
  hold_in_region lane_tile$lane u_lane$lane. $core_left $bottom \
    [expr {$core_left + $lane_tile_width}] [expr {$bottom + $lane_pitch}]
}
hold_in_region register_port u_registers.u_port. $register_port_left [expr {$field_top + $soft_halo}] \
  [expr {$register_port_left + $register_port_width}] $core_top
hold_in_region capture_south u_capture_south. $channel_left $core_bottom $channel_right \
  [expr {$core_bottom + $capture_reach}]
hold_in_region capture_north u_capture_north. $channel_left [expr {$core_top - $capture_reach}] \
  $channel_right $core_top

report_design_area
file mkdir $floorplan_dir
write_db $floorplan_dir/$design.odb
write_def $floorplan_dir/$design.def
