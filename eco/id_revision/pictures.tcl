source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc read_column {path column} {
  set values {}
  set source [open $path r]
  while {[gets $source line] >= 0} {
    if {$line eq {} || [string match #* $line] || [string match instance* $line]} continue
    lappend values [lindex [split $line \t] $column]
  }
  close $source
  return [lsort -unique $values]
}

# the used spares, the start cells whose pins moved, and every net that they touch
set cells [concat [read_column $env(PICTURE_SPARES) 0] [read_column $env(PICTURE_LOADS) 0]]
set nets [lsort -unique [concat [read_column $env(PICTURE_SPARES) 4] [read_column $env(PICTURE_LOADS) 3] \
  [read_column $env(PICTURE_LOADS) 4]]]
set x_min {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pictures: no cell $name"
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
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "pictures: no net $name"
  }
  select -type Net -name $name -highlight 1
}

# the whole block, with cells only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
  -width 1600 $env(PICTURE_PNG)

# the close-up keeps the routes of the touched nets, which reach beyond the cells
gui::set_display_controls "Nets/*" visible true
set margin [expr {40 * $dbu}]
save_image -area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
  [expr {$y_max + $margin}]] { expr {$value / double($dbu)} }] -width 1600 $env(PICTURE_CLOSEUP)
