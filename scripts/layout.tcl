# a layout database, or a DEF with the technology, cell and SRAM LEF
proc read_layout {path} {
  global tech_lef cell_lef sram_lefs
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $path
}

# One corner's parasitics. The reader only warns where a SPEF names pins that the design lacks,
# as one of another layout does, so any such warning stops the check.
proc read_corner_spef {corner path design_file check} {
  with_output_to_variable spef_log [list read_spef -corner $corner $path]
  set mismatches [lsearch -all -inline -glob [split $spef_log \n] "\\\[WARNING*$path*"]
  if {[llength $mismatches] > 0} {
    puts [join [lrange $mismatches 0 4] \n]
    error "$check: $path does not match $design_file, [llength $mismatches] warnings from the SPEF reader"
  }
}
