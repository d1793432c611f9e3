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
