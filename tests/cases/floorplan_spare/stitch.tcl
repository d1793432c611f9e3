foreach name {STITCH_DB STITCHED_DB} {
  if {![info exists env($name)]} {
    error "stitch: $name is not set"
  }
}
if {![file readable $env(STITCH_DB)]} {
  error "stitch: cannot read $env(STITCH_DB)"
}
read_db $env(STITCH_DB)
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "LO" && [string match *conb_1 [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# spare flop with its scan pins on the cluster tie and Q open
set spare NULL
set spare_names [lsort [lmap inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || ![is_scan_flop $inst]} continue
  $inst getName
}]]
foreach name $spare_names {
  set inst [$block findInst $name]
  if {[tied_low [pin_net $inst SCD]] && [tied_low [pin_net $inst SCE]] && [pin_net $inst Q] eq "NULL"} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "stitch: no spare scan flop with tied scan inputs and an open Q"
}

# chain link, a flop whose scan input is the previous flop's Q
set previous NULL
set next NULL
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] || ![is_scan_flop $inst]} continue
  set link [pin_net $inst SCD]
  if {$link eq "NULL"} continue
  foreach iterm [$link getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [is_scan_flop $driver]
        && ![string match spare_c* [$driver getName]]} {
      set previous $driver
      set next $inst
      break
    }
  }
  if {$next ne "NULL"} break
}
if {$next eq "NULL"} {
  error "stitch: no chain link from a flop's Q to the next flop's SCD"
}
set link [pin_net $next SCD]
set scan_enable [pin_net $next SCE]
if {$scan_enable eq "NULL"} {
  error "stitch: SCE of [$next getName] is unconnected"
}

# Spares and their tie nets are dont_touch, which bars these edits, so the flag is lifted for each
# edit and set back after it.
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [lsort -unique [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]]]
  set held [lmap object $objects { list $object [$object isDoNotTouch] }]
  foreach item $held {
    [lindex $item 0] setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item $held {
    [lindex $item 0] setDoNotTouch [lindex $item 1]
  }
}

# previous Q, spare, next SCD
set spare_out [odb::dbNet_create $block "[$spare getName]_Q"]
move $spare SCD $link
move $spare Q $spare_out
move $next SCD $spare_out
move $spare SCE $scan_enable

puts "stitch: [$spare getName] between [$previous getName] and [$next getName]"
puts "stitch: SCD on [$link getName], Q on [$spare_out getName], SCE on [$scan_enable getName]"

# with STITCH_SWAP, the next flop leaves the chain, so that the count of chained flops stays the same
if {[info exists env(STITCH_SWAP)] && $env(STITCH_SWAP)} {
  set after NULL
  foreach iterm [[pin_net $next Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
      set after [$iterm getInst]
    }
  }
  if {$after eq "NULL"} {
    error "stitch: [$next getName] drives no scan input"
  }
  move $next SCD [pin_net $spare D]
  move $after SCD $spare_out
  puts "stitch: [$next getName] off the chain, [$after getName] takes SCD from [$spare_out getName]"
}

file mkdir [file dirname $env(STITCHED_DB)]
write_db $env(STITCHED_DB)
