# Settings of the low-power revision (release 4.0), read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too

# floorplan
# A drop-in for release 1.4's slot: release 1.4's core (and with the same margins its die), and its
# pin shapes from the table written from release 1.4's final layout.
set core_size {2430.64 1944.80}
set pin_table grade_92m/pins.tsv

# eco
# The revision's ECO downsizes cells on paths with slack after the spares are in, down to 0.65 ns
# of setup slack at the slow corner (5% of the period). It aims 0.05 ns above that, and the
# wires that it routes again took up to 0.12 ns of that aim in the trials, so rounds of setup
# repair follow until the routed layout meets the floor.
set power_recovery_floor 0.65
set power_recovery_reserve 0.05
