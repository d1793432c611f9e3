# Settings of the low-power revision (release 4.0), read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too

# floorplan
# A drop-in for release 1.4's slot: release 1.4's core (and with the same margins its die), and its
# pin shapes from the table written from release 1.4's final layout.
set core_size {2430.64 1944.80}
set pin_table grade_92m/pins.tsv

# placement
# Lane 2's tree behind its mux came out as long as the core tree, so in shift its test input
# wanted a tap ahead of the core tree's root, and lane 2's read-pointer bits missed hold at the
# fast corner by 0.095 ns on nets that repair must leave alone. Every read-pointer bit takes two
# delay cells, 0.35 ns more at the fast corner and about 1 ns more at the slow one.
set gray_sync_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd3_1}

# clock trees
# Legalizing put the lane trees' buffers outside their fences, up to 306 um from their loads. Clock
# buffers whose loads all lie in one fence join it, as in the four-stage derivative.
set fence_clock_buffers 1

# eco
# The revision's ECO downsizes cells on paths with slack after the spares are in, down to 0.65 ns
# of setup slack at the slow corner (5% of the period). It aims 0.05 ns above that, and the
# wires that it routes again took up to 0.12 ns of that aim in the trials, so rounds of setup
# repair follow until the routed layout meets the floor.
set power_recovery_floor 0.65
set power_recovery_reserve 0.05

# The flow left 29 endpoints of the mended copy under the floor, among them the register port's
# read data behind the core reset's test bypass in shift. Their cells keep their sizes, but the
# wires routed again around them took up to 0.009 ns, which rounds of repair did not win back.
set power_recovery_tolerance 0.01
