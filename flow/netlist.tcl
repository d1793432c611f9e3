source flow/settings.tcl

set design_file [expr {[info exists env(NETLIST_DB)] ? $env(NETLIST_DB) : "$place_dir/$design.odb"}]
if {![info exists env(NETLIST_FILE)]} {
  error "netlist: NETLIST_FILE not set"
}
if {![file readable $design_file]} {
  error "netlist: cannot read $design_file"
}
read_db $design_file
set block [ord::get_db_block]

# taps and fill hold no logic
set removed [concat $tap_cell $fill_cells]
file mkdir [file dirname $env(NETLIST_FILE)]
write_verilog -remove_cells $removed $env(NETLIST_FILE)

# copy without the outputs in NETLIST_CUT_PORTS, whose nets stay as wires
if {[info exists env(NETLIST_CUT_FILE)]} {
  set cut 0
  foreach port $env(NETLIST_CUT_PORTS) {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} continue
      if {[$bterm getIoType] ne "OUTPUT"} {
        error "netlist: $name is not an output"
      }
      odb::dbBTerm_destroy $bterm
      incr cut
    }
  }
  if {$cut == 0} {
    error "netlist: no output matches $env(NETLIST_CUT_PORTS)"
  }
  write_verilog -remove_cells $removed $env(NETLIST_CUT_FILE)
  puts "netlist: $cut ports left out of $env(NETLIST_CUT_FILE)"
}
