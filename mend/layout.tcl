# Release 4.0 with the mend, as an ECO on release 4.0's routed database: the registers that the mend
# adds and the fan-in cones of those whose next state it changes (ECO_CONES, from mend/cones.py) go in
# with every start cell locked in place, the new registers join the core tree at its nearest leaf
# and their scan chain after the register that they feed, and only nets with new or other pins are
# routed again.
source flow/eco_start.tcl

# new registers
# Each new register follows in its scan chain the register that it feeds (string map below), on
# that register's reset and scan enable.
set partner_names {overflow_armed overflow_recorded}
set new_registers {}
foreach register $eco_registers {
  lassign $register master name d_reference q_name
  set partner_name [string map $partner_names $name]
  if {$partner_name eq $name} {
    error "eco: no register to follow for $name"
  }
  set partner [find_cell $partner_name]
  set scan_master [$db findMaster [regsub {__df} $master {__sdf}]]
  if {$scan_master eq "NULL"} {
    error "eco: no scan twin of $master"
  }
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  lappend added $inst
  lappend new_registers [list $inst $partner]

  set partner_q [pin_net $partner Q]
  set q_net [odb::dbNet_create $block [database_name $q_name]]
  remember $partner_q
  set followers 0
  foreach iterm [$partner_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set load [$iterm getInst]
      $iterm disconnect
      [$load findITerm SCD] connect $q_net
      incr followers
    }
  }
  if {$followers != 1} {
    error "eco: $partner_name feeds $followers scan inputs, not one"
  }
  connect $inst Q $q_net
  connect $inst SCD $partner_q
  connect $inst SCE [pin_net $partner SCE]
  connect $inst RESET_B [pin_net $partner RESET_B]
}

# gates of the new and changed registers' fan-in cones
foreach gate $eco_gates {
  lassign $gate master name connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  lappend added $inst
  foreach {pin reference} $connections {
    connect $inst $pin [cone_net $reference]
  }
}
foreach register $eco_registers {
  lassign $register master name d_reference q_name
  connect [find_cell $name] D [cone_net $d_reference]
}
# registers whose next state changes take their new cone at D
foreach register $eco_changed {
  lassign $register name d_reference
  connect [find_cell $name] D [cone_net $d_reference]
}
puts "eco: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] gates added, [llength $eco_changed] registers given a new cone"

# Registers that the new netlist lacks go, with the gates that then drive nothing, back through
# their fan-in; spare cells, which drive nothing by design, stay.
set removed {}
foreach name $eco_removed_registers {
  lappend removed $name
  odb::dbInst_destroy [find_cell $name]
}
set swept 1
while {$swept} {
  set swept 0
  foreach net [dict values $touched] {
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [lsearch -exact $added $inst] >= 0} continue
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
# nets that the removed cells left without a pin go, with their wires
set emptied 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets without pins removed"

# the new and changed registers, whose paths the reports give
set eco_report_cells [concat [lmap register $eco_registers { lindex $register 1 }] [lmap register $eco_changed { lindex $register 0 }]]
source flow/eco_finish.tcl
