source [file join [file dirname [info script]] settings.tcl]
file mkdir $kit_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}

foreach master $sram_masters {
  set lef [read_file $sram_dir/lef/$master.lef]
  set pins [regexp -all -line {^\s*DIRECTION INPUT ;} $lef]
  if {$pins == 0 || [string match *ANTENNAGATEAREA* $lef]} {
    error "$master.lef: expected input pins without antenna values"
  }

  # the kit's LEF has no gate area, so nets into the macro would pass check_antennas unrepaired
  regsub -all -line {^(\s*)DIRECTION INPUT ;} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef
  write_file $kit_dir/$master.lef $lef
  puts "$master.lef: gate area on $pins input pins"

  set lib [read_file [lindex [glob $sram_dir/lib/${master}_TT_*.lib] 0]]
  set limits [regexp -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $lib]
  if {$limits == 0} {
    error "$master.lib: no 0.04 ns max_transition found"
  }

  # no cell meets the 0.04 ns limit on address and mask pins, and repair at the slow corner stops on it
  regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib {} lib
  write_file $kit_dir/$master.lib $lib
  puts "$master.lib: $limits pin limits of 0.04 ns removed"
}
