source flow/settings.tcl
source scripts/layout.tcl
source scripts/scan_trace.tcl

set design_file [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$place_dir/$design.odb"}]
if {![info exists env(CHECK_DIR)]} {
  error "scan netlist: CHECK_DIR not set"
}
set output_dir $env(CHECK_DIR)
if {![file readable $design_file]} {
  error "scan netlist: cannot read $design_file"
}

read_layout $design_file
read_liberty $slow_lib
set block [ord::get_db_block]

# chains
set lengths {}
set latches {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [trace_scan_chain $block $index]
  if {[dict get $chain error] ne ""} {
    error "scan netlist: chain $index is broken: [dict get $chain error]"
  }
  lappend lengths [llength [dict get $chain flops]]
  lappend latches [dict get $chain latches]
}

file mkdir $output_dir
write_verilog $output_dir/$design.v

set channel [open $output_dir/scan_chain_lengths.sv w]
puts $channel "package scan_chain_lengths;"
puts $channel "  localparam int CHAINS = $scan_chains;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam int LATCHES \[CHAINS\] = '{[join $latches {, }]};"
puts $channel "endpackage"
close $channel

for {set index 0} {$index < $scan_chains} {incr index} {
  puts "scan netlist: chain $index, [lindex $lengths $index] flops, [lindex $latches $index] lockup latches"
}
puts "scan netlist: pass"
