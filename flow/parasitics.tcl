# Each corner is extracted with the kit's rules for its RC, as sign-off extracts it, and written as
# DESIGN_CORNER.spef, then read back for every scene of that corner. The extraction runs in its
# own session on the layout's DEF, one for each corner side by side (EXTRACT_COMMAND).
proc extract_corners {corners folder} {
  set def $folder/${::design}_extract.def
  write_def $def
  set jobs {}
  foreach corner $corners {
    set log $folder/extract_$corner.log
    set command [list env EXTRACT_CORNER=$corner EXTRACT_DEF=$def EXTRACT_SPEF=$folder/${::design}_$corner.spef \
      {*}$::env(EXTRACT_COMMAND) flow/extract.tcl 2>@1]
    lappend jobs $corner $log [open "|$command" r]
  }
  set failed {}
  foreach {corner log channel} $jobs {
    set text [read $channel]
    set status [catch {close $channel}]
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    if {$status || ![string match "*extract: $corner done*" $text]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    error "extraction failed for [join $failed {, }], see $folder/extract_*.log"
  }
  file delete $def
  read_corners $corners $folder/${::design}_CORNER.spef
}

# reads PATTERN, with CORNER in place of the corner's name, for every scene of each corner
proc read_corners {corners pattern} {
  set modes [expr {[info exists ::timing_modes] ? [dict keys $::timing_modes] : {}}]
  foreach corner $corners {
    set path [string map [list CORNER $corner] $pattern]
    if {[llength $modes] == 0} {
      read_spef -corner $corner $path
    }
    foreach mode $modes {
      read_spef -corner ${mode}_$corner $path
    }
  }
}
