# Release 3.0, the four-stage derivative of release 1.4: settings read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too

# floorplan
# Ten SRAMs don't fit in one row, so the tables stand side by side in the north band over the
# field of four stage columns. The lane tiles keep release 1.4's area, 250 um by a quarter of its
# 711.7 um south band (44,483 um2), in a south band about 500 um high.
set table_place north
set table_end east
set table_clearance 20.0
set table_gap 60.0
set north_strip 250.0
set lane_tile_area 44483
