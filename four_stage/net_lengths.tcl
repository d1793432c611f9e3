# longest nets of the floorplan trials: stage to stage, and the SRAMs' two ports
read_db $env(NET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stage_of {name} {
  if {[regexp {g_stage\\?\[(\d+)\\?\]} $name -> stage]} {
    return $stage
  }
  return ""
}

set longest [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set stages {}
  set classes {}
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set stage [stage_of [$inst getName]]
    if {$stage ne ""} { lappend stages $stage }
    if {[[$inst getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      set kind [expr {[string match *table* [$inst getName]] ? "table" : "stage SRAM"}]
      lappend classes "$kind port [string index [regsub {\[.*} $pin {}] end]"
    }
    lappend boxes [$inst getBBox]
  }
  if {[llength [lsort -unique $stages]] > 1} { lappend classes "stage to stage" }
  if {[llength $classes] == 0 || [llength $boxes] < 2} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]]
  set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  foreach class [lsort -unique $classes] {
    if {![dict exists $longest $class] || [lindex [dict get $longest $class] 0] < $length} {
      dict set longest $class [list $length [$net getName]]
    }
  }
}
foreach class [lsort [dict keys $longest]] {
  lassign [dict get $longest $class] length name
  puts [format "nets: %-20s longest %7.1f um  %s" $class $length $name]
}
