if {[llength $argv] != 3} {
  puts "usage: tclsh scripts/check_log.tcl LOG STATUS NAME"
  exit 2
}
lassign $argv log status name

set lines {}
if {[file readable $log]} {
  set channel [open $log r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
}

# the table runs from the first line that starts with the check's name to the last that names it
set first [lsearch -glob $lines "$name*"]
set last -1
for {set index [expr {[llength $lines] - 1}]} {$index >= 0} {incr index -1} {
  if {[string first "$name:" [lindex $lines $index]] >= 0} {
    set last $index
    break
  }
}

if {$first >= 0 && $last >= $first} {
  puts [join [lrange $lines $first $last] \n]
} else {
  puts [join [lrange $lines end-19 end] \n]
  puts "$name: no result in $log"
}

if {$status == 124} {
  puts "$name: timed out"
  exit 1
}
set passed [expr {$last >= 0 && [lindex $lines $last] eq "$name: pass"}]
if {$status != 0 && ($passed || $last < 0)} {
  puts "$name: exit status $status"
}
if {$status != 0 || !$passed} {
  exit 1
}
