# Release 3.0, the four-stage derivative of release 1.4: settings read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too

# floorplan
# Ten SRAMs don't fit in one row, so the tables stand side by side in the north band over the
# field of four stage columns. The lane tiles keep release 1.4's area of about 44,500 um2 each
# in a south band about 500 um high.
set table_place north
set table_end east
set table_clearance 20.0
set table_gap 60.0
set north_strip 250.0
set lane_tile_width 370.0
