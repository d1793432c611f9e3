# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# The met4 straps are few and wide apart, because signals route on met4 and the straps
# take their tracks. met5 carries the current across the die.
# The met5 straps lie halfway between the 6.9 um lines that the SRAM edges follow, so a strap
# over an SRAM ring overlaps it fully and gets its via.
set grid_bottom [microns [[$block getCoreArea] yMin]]
set strap_offset [expr {$sram_grid * (ceil($grid_bottom / $sram_grid) + 0.5) - $grid_bottom}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer_horizontal
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer_vertical -width $strap_width \
  -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 2.0}]
add_pdn_stripe -grid core_grid -layer $strap_layer_horizontal -width $strap_width \
  -pitch $strap_pitch_horizontal -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list met1 $strap_layer_vertical]
add_pdn_connect -grid core_grid -layers [list $strap_layer_vertical $strap_layer_horizontal]

# The SRAM rings are on met3 and met4, so the met5 straps that cross a macro land on its met4 sides.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list $strap_layer_vertical $strap_layer_horizontal]

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND
