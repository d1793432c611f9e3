source flow/settings.tcl

read_db $eco_dir/$design.odb
file mkdir $final_dir

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# The abstract blocks every layer that the block uses over its whole area, since a top
# level must not route over it on met1 to met4 or across its met5 straps.
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
