source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# pins are drawn 12 um deep and 4 um wide, or they would not show at this scale
set depth [expr {12 * $dbu}]
set half_width [expr {2 * $dbu}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      odb::dbBox_create $bpin $layer [$die xMin] [expr {$y - $half_width}] [expr {[$die xMin] + $depth}] [expr {$y + $half_width}]
    } elseif {[$box xMax] >= [$die xMax]} {
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    } elseif {[$box yMin] <= [$die yMin]} {
      odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [expr {[$die yMin] + $depth}]
    } else {
      odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] [expr {$x + $half_width}] [$die yMax]
    }
  }
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $env(PICTURE_PNG)
