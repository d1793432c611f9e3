source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the area around the change's cells, which are highlighted
set listing [open $env(PICTURE_CELLS)]
set names [split [string trim [read $listing]] "\n"]
close $listing
set x_min {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "close-up: no cell $name"
  }
  set box [$inst getBBox]
  if {$x_min eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
set margin [expr {20 * $dbu}]

# cells only, so that the highlighted ones show
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
  [expr {$y_max + $margin}]] { expr {$value / double($dbu)} }] -width 1600 $env(PICTURE_PNG)
