source flow/settings.tcl

read_db $floorplan_dir/$design.odb
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
set_dont_use $dont_use
read_sdc $env(SDC_FILE)
source $platform_dir/setRC.tcl

global_placement -density $place_density

source flow/scan_stitch.tcl
source flow/gray_pointers.tcl

estimate_parasitics -placement
repair_design

# check_placement counts every cell under a partial blockage, taps included, so once
# global placement has used it the capture channel keeps only a soft one
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$corners]
    $blockage setSoft
  }
}

# conb_1 beside o21ai_0 or and3_1 breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# repair's new cells join the supplies, then every supply pin must be on a supply net
# and every macro inside the core and apart from the others
global_connect
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

file mkdir $place_dir
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 > $place_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $place_dir/electrical.txt

write_db $place_dir/$design.odb
write_def $place_dir/$design.def
