# Release 1.2: the lane-reset status change as an ECO on release 1.1's routed database. The new
# registers and their cones come from flow/cones.py (ECO_CONES); the steps around them are the ECO's
# shared start and end (flow/eco_start.tcl, flow/eco_finish.tcl).
source flow/eco_start.tcl

# new registers
# Each new register takes over the block output of the register whose stop-cycle view it records,
# and follows that register in its scan chain, on its reset and scan enable.
set partner_names {lost_recorded lost overflow_recorded overflow_seen underflow_recorded underflow_seen}
set new_registers {}
foreach register $eco_registers {
  lassign $register master name d_reference q_name
  set partner_name [string map $partner_names $name]
  if {$partner_name eq $name} {
    error "eco: no register to follow for $name"
  }
  set partner [find_cell $partner_name]
  set scan_master [$db findMaster [regsub {__df} $master {__sdf}]]
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  lappend added $inst
  lappend new_registers [list $inst $partner]

  set partner_q [pin_net $partner Q]
  set q_net [odb::dbNet_create $block [database_name $q_name]]
  remember $partner_q
  foreach iterm [$partner_q getITerms] {
    if {[$iterm getInst] ne $partner} {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $pin] connect $q_net
    }
  }
  connect $inst Q $q_net
  connect $inst D [cone_net $d_reference]
  connect $inst SCD $partner_q
  connect $inst SCE [pin_net $partner SCE]
  connect $inst RESET_B [pin_net $partner RESET_B]
}

# gates of the new registers' fan-in cones
add_gates $eco_gates
puts "eco: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] gates added"

# registers that the new netlist lacks, and the gates that then drive nothing
remove_unloaded $eco_removed_registers

# the change's status registers, whose paths the reports give
set eco_report_cells {u_deskew.*_recorded*}
source flow/eco_finish.tcl
