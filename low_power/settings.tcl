# Settings of the low-power revision (release 4.0), read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too

# floorplan
# A drop-in for release 1.4's slot: release 1.4's core (and with the same margins its die), and its
# pin shapes from the table written from release 1.4's final layout.
set core_size {2430.64 1944.80}
set pin_table grade_92m/pins.tsv
