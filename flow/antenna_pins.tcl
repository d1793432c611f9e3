# Macro input pins that break an antenna rule, by OpenROAD's own check. The layout tool counts a
# pin's whole net, lower metals and diodes included, where OpenROAD counts only the metal above a
# macro's met4 pin, so a stub of met4 on an SRAM input passes the flow's check and not OpenROAD's.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(ANTENNA_DEF)

set report $env(ANTENNA_REPORT)
file delete $report
check_antennas -report_file $report
if {![file readable $report]} {
  error "antenna pins: no report from check_antennas"
}

# a pin heads each block of layers, and VIOLATED marks a layer over its ratio
set block [ord::get_db_block]
set pins {}
set others {}
set pin ""
set channel [open $report r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    continue
  }
  if {![string match *VIOLATED* $line]} continue
  if {$pin eq ""} {
    error "antenna pins: a violation before any pin in $report"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [string range $pin 0 $slash-1]]]
  }
  if {$inst eq "NULL"} {
    error "antenna pins: no instance for $pin"
  }
  set entry [list [$inst getName] [string range $pin $slash+1 end]]
  if {![[$inst getMaster] isBlock]} {
    lappend others $pin
  } elseif {[lsearch -exact $pins $entry] < 0} {
    lappend pins $entry
  }
}
close $channel

set channel [open $env(ANTENNA_PINS) w]
foreach entry $pins {
  puts $channel [join $entry "\t"]
}
close $channel
puts "antenna pins: [llength $pins] macro pins, [llength [lsort -unique $others]] other pins"
if {[llength $others] > 0} {
  error "antenna pins: cell pins break a rule too: [lrange [lsort -unique $others] 0 4]"
}
