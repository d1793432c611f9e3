source flow/settings.tcl
source scripts/scan_trace.tcl

set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$place_dir/$design.odb"}]
set sizing_netlist [expr {[info exists env(CHECK_NETLIST)] ? $env(CHECK_NETLIST) : $netlist}]
foreach path [list $database $sizing_netlist $slow_lib] {
  if {![file readable $path]} {
    error "floorplan check: cannot read $path"
  }
}

read_db $database
read_liberty $slow_lib

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set rows {}
set failures 0

proc report_row {item figure limit passed} {
  lappend ::rows [list $item $figure $limit [expr {$passed eq "info" ? "info" : $passed ? "pass" : "FAIL"}]]
  if {$passed ne "info" && !$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

proc overlap_area {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

# utilization
set macro_area 0.0
set tap_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill and decap cells carry no function, so the placed figure leaves them out as the plan's definition does
  if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  }
}

# The core was sized on the synthesized netlist, before scan flops, repair and tie cells
# grew it, so the sizing figure takes the cells from that netlist.
set channel [open $sizing_netlist r]
set text [read $channel]
close $channel
set sizing_cells 0
set sizing_cell_area 0.0
foreach {line master_name} [regexp -all -line -inline {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(} $text] {
  if {$master_name eq "module"} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan check: $master_name in $sizing_netlist has no LEF view"
  }
  if {![$master isBlock]} {
    set sizing_cell_area [expr {$sizing_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr sizing_cells
  }
}
unset text
if {$sizing_cells == 0} {
  error "floorplan check: no cells found in $sizing_netlist"
}

set core_area [box_area $core]
set sizing [expr {($sizing_cell_area + $tap_area + $macro_area) / $core_area}]
set placed [expr {$placed_area / $core_area}]
report_row "utilization at sizing" [format "%.1f%%" [expr {100 * $sizing}]] \
  [format "%.1f%% +- 0.5" [expr {100 * $utilization}]] [expr {abs($sizing - $utilization) <= 0.005}]
report_row "utilization placed" [format "%.1f%%" [expr {100 * $placed}]] "" info

# outline
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
report_row "outline east-west / north-south" [format "%.4f" $ratio] [format "%.2f +- 1%%" $aspect_ratio] \
  [expr {abs($ratio / $aspect_ratio - 1.0) <= 0.01}]

# pin sides
set port_sides {
  west  {lane_* release_strobe}
  east  {sample_*}
  north {reg_* capture_out*}
  south {capture_in* core_clk core_rst_n test_mode scan_*}
}
set pin_x [dict create]
set pin_y [dict create]
set pin_side [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side unplaced
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x0 y0 x1 y1
      dict set pin_x $name [expr {($x0 + $x1) / 2}]
      dict set pin_y $name [expr {($y0 + $y1) / 2}]
      if {$x0 <= $die_left} {
        set side west
      } elseif {$x1 >= $die_right} {
        set side east
      } elseif {$y0 <= $die_bottom} {
        set side south
      } elseif {$y1 >= $die_top} {
        set side north
      } else {
        set side inside
      }
    }
  }
  dict set pin_side $name $side
}
set unplanned {}
set planned_pins [dict create]
dict for {name side} $pin_side {
  set planned ""
  foreach {edge patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
  } else {
    dict lappend planned_pins $planned $name
  }
}
foreach {edge patterns} $port_sides {
  set pins [expr {[dict exists $planned_pins $edge] ? [dict get $planned_pins $edge] : {}}]
  set misplaced {}
  foreach name $pins {
    if {[dict get $pin_side $name] ne $edge} {
      lappend misplaced $name
    }
  }
  report_row "pins on the $edge edge" "[expr {[llength $pins] - [llength $misplaced]}] of [llength $pins]" \
    [join $patterns {, }] [expr {[llength $pins] > 0 && [llength $misplaced] == 0}]
  foreach name [lrange $misplaced 0 4] {
    puts "floorplan check: $name is [dict get $pin_side $name], planned $edge"
  }
}
report_row "pins outside the plan" [llength $unplanned] 0 [expr {[llength $unplanned] == 0}]

set lane_y [dict create]
dict for {name y} $pin_y {
  if {[regexp {^lane_[a-z_]+(\d)(\[\d+\])?$} $name -> lane]} {
    dict lappend lane_y $lane $y
  }
}
if {[dict exists $lane_y 0] && [dict exists $lane_y 3]} {
  set lane0_top [tcl::mathfunc::max {*}[dict get $lane_y 0]]
  set lane3_bottom [tcl::mathfunc::min {*}[dict get $lane_y 3]]
  report_row "lane 0 pins south of lane 3 pins" [format "%.1f < %.1f um" $lane0_top $lane3_bottom] "" \
    [expr {$lane0_top < $lane3_bottom}]
} else {
  report_row "lane 0 pins south of lane 3 pins" "pins missing" "" 0
}

# pin shapes of a part that keeps an earlier release's slot
if {[info exists env(PIN_TABLE)]} {
  set pin_table $env(PIN_TABLE)
  set check_dir [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "$build_dir/checks"}]
  file mkdir $check_dir
  set pin_def $check_dir/floorplan_pins.def
  write_def $pin_def

  # The comparison passes only on a clean exit with its PASS line, so a crash, a missing
  # table or an answer in another form fails the row.
  set status [catch {exec python3 scripts/pin_table.py compare $pin_def $pin_table 2>@1} answer]
  set answer_lines [lsearch -all -inline -not -exact [split [string trimright $answer] \n] "child process exited abnormally"]
  set verdict [lindex $answer_lines end]
  if {$status == 0 && [regexp {^pin table: PASS, (\d+) pins and (\d+) shapes } $verdict -> pin_count shape_count]} {
    report_row "pin shapes as in the table" "$pin_count pins, $shape_count shapes" $pin_table 1
  } else {
    if {[regexp {^pin table: FAIL, (\d+) of (\d+) pins differ} $verdict -> differing pin_count]} {
      set figure "$differing of $pin_count pins differ"
    } elseif {[string match "pin table: FAIL, *" $verdict]} {
      set figure "not compared"
    } else {
      set figure "no verdict"
    }
    report_row "pin shapes as in the table" $figure $pin_table 0
    foreach line [lrange $answer_lines end-5 end] {
      puts "floorplan check: $line"
    }
  }
}

# macros by column
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_table_(high|low)} $name -> half]} {
    set column tables
    set row [expr {$half eq "high" ? "upper" : "lower"}]
  } elseif {[regexp {g_stage\\?\[(\d+)\\?\].*u_(history|coefficients)} $name -> stage role]} {
    set column "stage $stage"
    set row [expr {$role eq "history" ? "upper" : "lower"}]
  } else {
    error "floorplan check: macro $name belongs to no column"
  }
  dict set columns $column $row $inst
}
set stage_count [expr {[dict size $columns] - 1}]
set table_place [expr {[info exists table_place] ? $table_place : "field"}]
set planned_order [expr {$table_place eq "north" ? {} : [list tables]}]
for {set stage [expr {$stage_count - 1}]} {$stage >= 0} {incr stage -1} {
  lappend planned_order "stage $stage"
}

set complete 1
foreach column [concat [expr {$table_place eq "north" ? "tables" : ""}] $planned_order] {
  foreach row {upper lower} {
    if {![dict exists $columns $column $row]} {
      puts "floorplan check: $column has no $row macro"
      set complete 0
    }
  }
}
report_row "macros" "[llength $macros] in [dict size $columns] columns" "tables and $stage_count stages, 2 each" \
  [expr {$complete && [llength $macros] == 2 * [dict size $columns]}]
if {!$complete} {
  error "floorplan check: macro columns incomplete, the remaining checks cannot run"
}

# orientation
set wrong {}
dict for {column pair} $columns {
  if {$column eq "tables" && $table_place eq "north"} continue
  set upper [dict get $pair upper]
  set lower [dict get $pair lower]
  if {[$upper getOrient] ne "MX" || [$lower getOrient] ne "R0"} {
    lappend wrong "$column [$upper getOrient]/[$lower getOrient]"
  }
  if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
    lappend wrong "$column rows swapped"
  }
}
report_row "macro orientation" [expr {[llength $wrong] ? [join $wrong {, }] : "as planned"}] \
  "upper MX, lower R0" [expr {[llength $wrong] == 0}]

# column order and spacing
set column_box [dict create]
dict for {column pair} $columns {
  if {$column eq "tables" && $table_place eq "north"} continue
  set boxes [lmap row {upper lower} { box_microns [[dict get $pair $row] getBBox] }]
  dict set column_box $column [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}
set starts {}
dict for {column box} $column_box {
  lappend starts [list $column [lindex $box 0]]
}
set order [lmap item [lsort -real -index 1 $starts] { lindex $item 0 }]
set overlapping 0
for {set index 1} {$index < [llength $order]} {incr index} {
  set west_edge [lindex [dict get $column_box [lindex $order $index]] 0]
  if {$west_edge < [lindex [dict get $column_box [lindex $order $index-1]] 2]} {
    set overlapping 1
  }
}
report_row "column order west to east" [string map {"stage " ""} [join $order ", "]] \
  [string map {"stage " ""} [join $planned_order ", "]] \
  [expr {$order eq $planned_order && !$overlapping}]

set field_bottom [tcl::mathfunc::min {*}[lmap box [dict values $column_box] { lindex $box 1 }]]
set field_top [tcl::mathfunc::max {*}[lmap box [dict values $column_box] { lindex $box 3 }]]
set spaces {}
for {set index 1} {$index < [llength $planned_order]} {incr index} {
  set west [lindex $planned_order $index-1]
  set east [lindex $planned_order $index]
  set name [expr {$west eq "tables" ? "capture channel" : "gap [lindex $west 1] / [lindex $east 1]"}]
  lappend spaces [list $name [list [lindex [dict get $column_box $west] 2] $field_bottom \
    [lindex [dict get $column_box $east] 0] $field_top]]
}

# With the tables in the north band, the capture channel runs from the lane tiles' east edge to
# the first stage column, and each table has a gap east of it for its second port.
if {$table_place eq "north"} {
  set lane_region [$block findRegion lane_tile0]
  if {$lane_region eq "NULL"} {
    error "floorplan check: no lane_tile0 region, so the capture channel cannot be found"
  }
  set channel_west [microns [[lindex [$lane_region getBoundaries] 0] xMax]]
  set spaces [linsert $spaces 0 [list "capture channel" [list $channel_west $field_bottom \
    [lindex [dict get $column_box [lindex $planned_order 0]] 0] $field_top]]]
  set wrong {}
  set table_boxes {}
  foreach row {lower upper} {
    set inst [dict get $columns tables $row]
    set box [box_microns [$inst getBBox]]
    lappend table_boxes $box
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[lindex $box 1] < $field_top + $north_strip - 0.01} {
      lappend wrong [format "[$inst getName] %.1f um over the field" [expr {[lindex $box 1] - $field_top}]]
    }
  }
  report_row "tables in the north band" [expr {[llength $wrong] ? [join $wrong {, }] : "as planned"}] \
    "R0, $north_strip um or more over the field" [expr {[llength $wrong] == 0}]
  lassign $table_boxes low high
  set table_gaps [list [list [lindex $low 2] [lindex $low 1] [lindex $high 0] [lindex $low 3]] \
    [list [lindex $high 2] [lindex $high 1] [expr {[lindex $high 2] + $table_gap}] [lindex $high 3]]]
  set between [expr {[lindex $high 0] - [lindex $low 2]}]
  set east_room [expr {[lindex $core 2] - [lindex $high 2]}]
  # macros stand on the site grid, so a gap may come out one site short
  set site_step [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  report_row "table gaps east of low / high" [format "%.1f / %.1f um" $between $east_room] \
    [format ">= %.1f um less a site" $table_gap] \
    [expr {$between >= $table_gap - $site_step - 0.01 && $east_room >= $table_gap - $site_step - 0.01}]
  lappend spaces [list "gap east of table low" [lindex $table_gaps 0]] [list "gap east of table high" [lindex $table_gaps 1]]
}

# keep-outs
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    lappend soft_boxes [box_microns [$blockage getBBox]]
  }
}
foreach space $spaces {
  lassign $space name box
  set best 0.0
  foreach blockage $soft_boxes {
    set best [expr {max($best, [overlap_area $box $blockage] / [box_area $box])}]
  }
  set width [expr {[lindex $box 2] - [lindex $box 0]}]
  report_row "keep-out in $name" [format "%.0f%% of %.1f um" [expr {100 * $best}] $width] \
    "soft or partial over 95%" [expr {$best >= 0.95}]
}

set haloed 0
set halo_boxes {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lassign $core core_left core_bottom core_right core_top
  set halo [list [expr {max($core_left, $x0 - $soft_halo)}] [expr {max($core_bottom, $y0 - $soft_halo)}] \
    [expr {min($core_right, $x1 + $soft_halo)}] [expr {min($core_top, $y1 + $soft_halo)}]]
  foreach blockage $soft_boxes {
    if {[overlap_area $halo $blockage] >= [box_area $halo] - 1.0} {
      incr haloed
      break
    }
  }
  lappend halo_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
report_row "macro soft halos ($soft_halo um)" "$haloed of [llength $macros]" "all" [expr {$haloed == [llength $macros]}]

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_microns [$inst getBBox]]
  foreach halo $halo_boxes {
    if {[overlap_area $box $halo] > 0} {
      incr intruders
      if {$intruders <= 5} {
        puts "floorplan check: [$inst getName] inside a macro halo"
      }
      break
    }
  }
}
report_row "cells within $macro_halo um of a macro" $intruders 0 [expr {$intruders == 0}]

# capture registers
set capture_width [llength [lsearch -all -glob [dict keys $pin_side] {capture_in*}]]
set channel_box [lindex [lsearch -inline -index 0 $spaces "capture channel"] 1]
foreach {unit edge} {u_capture_south south u_capture_north north} {
  set count 0
  set farthest 0.0
  set outside 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr count
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set distance [expr {$edge eq "south" ? ($y0 + $y1) / 2 - $die_bottom : $die_top - ($y0 + $y1) / 2}]
    set farthest [expr {max($farthest, $distance)}]
    if {$x0 < [lindex $channel_box 0] || $x1 > [lindex $channel_box 2]} {
      incr outside
    }
  }
  report_row "$unit to the $edge edge" [format "%d, centres up to %.1f um" $count $farthest] \
    "$capture_width within 100 um" [expr {$count == $capture_width && $count > 0 && $farthest <= 100.0}]
  report_row "$unit in the capture channel" "[expr {$count - $outside}] of $count" "all" [expr {$count > 0 && $outside == 0}]
}

# core clock pin
# under the gap between stages 2 and 1, or 1 and 0 with two stages
set clock_gap "gap [expr {min(2, $stage_count - 1)}] / [expr {min(1, $stage_count - 2)}]"
set gap_box [lindex [lsearch -inline -index 0 $spaces $clock_gap] 1]
set clock_label "core_clk under $clock_gap"
if {[dict exists $pin_x core_clk]} {
  set x [dict get $pin_x core_clk]
  report_row $clock_label [format "x %.1f um" $x] [format "%.1f to %.1f um" [lindex $gap_box 0] [lindex $gap_box 2]] \
    [expr {[dict get $pin_side core_clk] eq "south" && $x > [lindex $gap_box 0] && $x < [lindex $gap_box 2]}]
} else {
  report_row $clock_label "no pin" "" 0
}

# scan chains
set lengths {}
set chained 0
set spares_on_chains {}
set broken 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [trace_scan_chain $block $index]
  if {[dict get $chain error] ne ""} {
    incr broken
    puts "floorplan check: scan chain $index: [dict get $chain error]"
  } else {
    lappend lengths [llength [dict get $chain flops]]
    foreach name [dict get $chain flops] {
      if {[string match spare_c* $name]} {
        lappend spares_on_chains $name
      } else {
        incr chained
      }
    }
  }
}
# spare flip-flops stay off the chains, with their scan inputs tied
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    if {[string match spare_c* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set ports [llength [lsearch -all -glob [dict keys $pin_side] {scan_in*}]]
report_row "scan chains whole" "[expr {$scan_chains - $broken}] of $scan_chains, $ports ports" "$scan_chains" \
  [expr {$broken == 0 && $ports == $scan_chains}]
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? double($longest) / $shortest - 1.0 : 1.0}]
  report_row "scan chain lengths" [format "%d to %d (%.1f%%)" $shortest $longest [expr {100 * $spread}]] "within 5%" \
    [expr {$spread <= 0.05}]
}
report_row "scan flops on chains" "$chained of $scan_flops" "all" [expr {$scan_flops > 0 && $chained == $scan_flops}]
if {[llength $spares_on_chains] > 0} {
  report_row "spare flops, off the chains" "[expr {$spare_flops - [llength $spares_on_chains]}] of $spare_flops" "all" 0
  foreach name [lrange $spares_on_chains 0 4] {
    puts "floorplan check: spare $name is on a scan chain"
  }
} elseif {$spare_flops > 0} {
  report_row "spare flops, off the chains" $spare_flops "" info
}

# routing layers
proc layer_range {text} {
  set levels [lmap name [split $text -] {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
      error "floorplan check: no layer $name"
    }
    $layer getRoutingLevel
  }]
  return $levels
}

proc level_name {level} {
  set layer [$::tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}

lassign [layer_range $signal_layers] lowest highest
set signal_range "[level_name [$block getMinRoutingLayer]]-[level_name [$block getMaxRoutingLayer]]"
report_row "signal routing layers" $signal_range $signal_layers \
  [expr {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest}]
lassign [layer_range $clock_layers] clock_lowest clock_highest
set clock_range "[level_name [$block getMinLayerForClock]]-[level_name [$block getMaxLayerForClock]]"
report_row "clock routing layers" $clock_range $clock_layers \
  [expr {[$block getMinLayerForClock] == $clock_lowest && [$block getMaxLayerForClock] == $clock_highest}]

set grid [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
      set direction [expr {[$sbox getDX] > [$sbox getDY] ? "H" : "V"}]
      dict set grid "[[$sbox getTechLayer] getName] $direction" 1
    }
  }
}
set straps [lsort [dict keys $grid]]
set planned_straps [lsort [list "met1 H" "$strap_layer_vertical V" "$strap_layer_horizontal H"]]
report_row "grid layers" [join $straps ", "] [join $planned_straps ", "] [expr {$straps eq $planned_straps}]

# table
puts ""
puts "floorplan check of $database"
puts ""
set format "%-6s %-40s %-26s %s"
puts [format $format result check figure limit]
foreach row $rows {
  lassign $row item figure limit result
  puts [string trimright [format $format $result $item $figure $limit]]
}
puts ""
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: pass"
