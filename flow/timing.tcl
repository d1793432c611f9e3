# Timing in both modes at the slow and fast corners. The functional constraints come with
# test_mode and scan_en free, so shift's internal paths are timed there too, and the shift
# constraints add the ports' budgets against test_clk.
set timing_corners [list $slow_corner $fast_corner]
set shift_sdc [expr {[info exists env(SHIFT_SDC_FILE)] && $env(SHIFT_SDC_FILE) ne "" ? $env(SHIFT_SDC_FILE) : "constraints/${design}_shift.sdc"}]
set timing_modes [dict create func $env(SDC_FILE) shift $shift_sdc]

proc read_libraries {} {
  foreach corner $::timing_corners {
    read_liberty [dict get $::corner_libs $corner]
  }
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

# The functional mode is read last, so that it is the mode of later commands.
proc read_constraints {} {
  foreach mode [lreverse [dict keys $::timing_modes]] {
    set_mode $mode
    read_sdc [dict get $::timing_modes $mode]
  }
}

proc define_scenes {} {
  dict for {mode sdc} $::timing_modes {
    foreach corner $::timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [list [dict get $::corner_libs $corner]] $::sram_libs]
    }
  }
  set_mode func
}
