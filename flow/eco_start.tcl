# Start of an ECO on a routed database, sourced by the ECO scripts of release 1.2
# (eco/lane_reset_status/layout.tcl) and of release 4.0's mend (mend/layout.tcl): the libraries, the
# start database (ECO_START_DB) and the change's lists (ECO_CONES), the start's cells and nets, the
# incremental global route, and the procedures that find cells and nets and connect pins while
# they keep each changed net's first pins.
source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl
source $env(ECO_CONES)

read_libraries
read_db $env(ECO_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir

set block [ord::get_db_block]
set db [ord::get_db]

# the start's cells and places, to show what the change moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

# names as the database keeps them, with the brackets of an escaped Verilog name escaped
proc database_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] [ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# a cone's net: a start register's output, an input port's net, or a net of the change, made at
# its first use
proc cone_net {reference} {
  lassign $reference kind name
  switch -- $kind {
    register {
      return [pin_net [find_cell $name] Q]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no connected port $name in the start database"
      }
      return [$bterm getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [database_name $name]]
      }
      return $net
    }
    default {
      error "eco: cone reference '$reference' is of no known kind"
    }
  }
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# nets as the start had them, kept before their first change
proc remember {net} {
  set name [$net getName]
  if {![dict exists $::touched $name]} {
    dict set ::touched $name $net
    dict set ::start_pins $name [net_pins $net]
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    remember [$iterm getNet]
    $iterm disconnect
  }
  remember $net
  $iterm connect $net
}

set touched [dict create]
set start_pins [dict create]
set added {}

# the change's gates (master, name, pin and cone reference pairs), each connected to its nets
proc add_gates {gates} {
  foreach gate $gates {
    lassign $gate master name connections
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [database_name $name]]
    lappend ::added $inst
    foreach {pin reference} $connections {
      connect $inst $pin [cone_net $reference]
    }
  }
}

# The registers named go, then every start cell on a changed net that drives nothing, back through
# its fan-in, and the nets so left without a pin, with their wires. Spare cells, which drive nothing
# by design, stay.
proc remove_unloaded {registers} {
  set removed {}
  foreach name $registers {
    lappend removed $name
    odb::dbInst_destroy [find_cell $name]
  }
  set swept 1
  while {$swept} {
    set swept 0
    foreach net [dict values $::touched] {
      if {[catch {$net getName}]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [lsearch -exact $::added $inst] >= 0} continue
        if {[string match spare_* [$inst getName]]} continue
        set loads 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
          }
        }
        if {$loads == 0 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          lappend removed [$inst getName]
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              remember [$input getNet]
            }
          }
          odb::dbInst_destroy $inst
          set swept 1
          break
        }
      }
    }
  }
  puts "eco: [llength $removed] cells removed: [join $removed { }]"
  set emptied 0
  foreach name [dict keys $::touched] {
    set net [dict get $::touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "eco: $emptied nets without pins removed"
  return $removed
}
