source flow/settings.tcl

set corner $env(EXTRACT_CORNER)
set spef $env(EXTRACT_SPEF)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# Via resistance from the kit's technology LEF, as sign-off takes it. The flow's technology LEF
# has none, and its estimate values for via3 and via4 are a tenth and a hundredth of the kit's.
set channel [open $kit_tech_lef r]
set kit_tech [read $channel]
close $channel
set cut_count 0
set layer ""
set cut 0
foreach line [split $kit_tech \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract: $layer of $kit_tech_lef is not in $tech_lef"
    }
    $tech_layer setResistance $ohms
    puts "extract: $layer $ohms ohm per cut"
    incr cut_count
  }
}
if {$cut_count != 5} {
  error "extract: $cut_count via resistances found in $kit_tech_lef, not 5"
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
write_spef $spef.new
file rename -force $spef.new $spef
puts "extract: $corner done"
