# Release 4.0 with the mend, as an ECO on release 4.0's routed database: the registers that the mend
# adds and the fan-in cones of those whose next state it changes (ECO_CONES, from flow/cones.py) go in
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
add_gates $eco_gates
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

# registers that the new netlist lacks, and the old cones' gates that now drive nothing
remove_unloaded $eco_removed_registers

# the new and changed registers, whose paths the reports give
set eco_report_cells [concat [lmap register $eco_registers { lindex $register 1 }] [lmap register $eco_changed { lindex $register 0 }]]
source flow/eco_finish.tcl
