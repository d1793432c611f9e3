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

# clock trees
# The lane tiles are 359 um wide, against 250 um in release 1.4. Legalizing pushed the lane trees'
# leaf buffers out of their fences to the tiles' east edges, up to 250 um from their registers,
# and 146 lane 0 clock pins read up to 0.28 ns of slew at the slow corner (0.17 ns at the typical
# one, against 0.15 ns there).
set fence_clock_buffers 1

# The first derivative tree had 3.540 ns of insertion at the slow corner with OCV against 3.5 ns,
# and 0.587 ns of skew. Its latest branch ran through ten levels, one of them an inv_2 at a fanout
# of one (0.26 ns) and others small buffers on long nets. Without the weakest buffers and
# inverters the tree step gave 2.47 to 2.59 ns, against 3.00 to 3.10 ns (trial D8), and a slew
# aim of 0.20 ns gave 2.76 to 2.96 ns (trial D9).
set clock_dont_use {sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_1
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1}

# That tree had 3.153 ns of insertion and 0.793 ns of skew on the routed layout: a buf_4 on a long
# level-5 net (0.14 pF) put 0.60 ns of slew on two branches of stage 3, which came 0.6 ns after
# the earliest registers. With buffers and inverters of size 8 and up only (trial D10) the tree
# gave 3.368 ns and 0.587 ns against 3.5 and 0.6 ns; a skew bound of 0.2 ns (trial D11) took the
# tree step to 3.51 to 3.64 ns and was stopped.
lappend clock_dont_use sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkinv_2

# eco
# With the leaves in their fences, three clock pins of stage 2 and the noise source still read
# 0.24 to 0.25 ns of slew at the slow corner, about 0.15 ns at the typical one. As in release 2.0,
# a clock driver whose pin reads over 0.22 ns at the slow corner takes the next size.
set eco_clock_pin_slew 0.22

# On the mended copy the core tree had 0.619 ns of skew against 0.6 at the slow corner with OCV,
# 0.688 ns before the common-path credit, from stage 2's history read register (late) to stage
# 0's coefficient read register (early). As in release 2.0, each leaf whose registers come more
# than 0.62 ns (before the credit) ahead of the latest gets a clkbuf_2 ahead of it.
set eco_clock_skew {core_clk 0.62}
set eco_clock_delay_cell sky130_fd_sc_hd__clkbuf_2

# antennas
# OpenROAD's antenna check counts only the met4 above an SRAM's met4 input pin, and read a 19 um
# stub there at twice the side-area limit, where the layout tool counts the whole net. Each pin
# it names gets a buffer beside it after the spares are in (flow/antenna_eco.tcl).
set antenna_buffer sky130_fd_sc_hd__buf_2
