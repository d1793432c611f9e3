set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_twin {master} {
  regexp {^(.*__)([a-z0-9]+)_(\d+)$} [$master getName] -> prefix base drive
  foreach strength [list $drive 1 2 4] {
    set twin [$::db findMaster ${prefix}s${base}_$strength]
    if {$twin ne "NULL" && [$twin findMTerm SCD] ne "NULL" && [$twin findMTerm SCE] ne "NULL"} {
      return $twin
    }
  }
  return NULL
}

# flops without scan, by their pins: latches have no CLK, clock gates no D
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCE] ne "NULL" || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm CLK] eq "NULL" && [$master findMTerm CLK_N] eq "NULL"} continue
  lappend flops $inst
}

# dbInst swapMaster refuses masters with more pins, so each flop is made again under its own name
set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName] ($name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped [$twin getName]
}
global_connect

dict for {master count} $swapped {
  puts "scan replace: $count $master"
}
puts "scan replace: [llength $flops] flops"
