# Each corner is extracted with the kit's rules for its RC and written as DESIGN_CORNER.spef,
# then read back for every scene of that corner.
proc extract_corners {corners folder} {
  foreach corner $corners {
    set rules [dict get $::corner_rules $corner]
    extract_parasitics -ext_model_file $::rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $folder/${::design}_$corner.spef
  }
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
