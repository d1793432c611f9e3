# Settings of the 92.16 MHz grade (release 2.0), read after flow/settings.tcl.

# A drop-in for release 1.4's slot: release 1.4's core (and with the same margins its die), and its
# pin shapes from the table that scripts/pin_table.py wrote from release 1.4's final layout.
set core_size {2430.64 1944.80}
set pin_table grade_92m/pins.tsv

# Synthesis times against the grade's constraints with a smaller margin than release 1.1's 2.5 ns:
# at 2.5 ns the netlist's cells took 389,206 um2 and the core 45.53% at sizing, over the floorplan
# check's band of 45% +- 0.5; at 2.0 ns they take 377,795 um2. The placed design is the judge.
set synthesis_margin 2.0

# clock trees
# The core tree of the first grade run had 0.66 ns of skew against 0.6 at the slow corner, its
# latest branch through a low-power inverter (clkinvlp_4, 0.36 ns at a fanout of one). Release
# 1.4's tree has one such cell, the first grade tree eight.
set clock_dont_use {sky130_fd_sc_hd__clkinvlp_*}

# eco
# A lockup latch's clock pin read 0.40 ns of slew at the slow corner and 0.24 ns at the typical
# one, against sign-off's 0.15 ns there: its leaf clkbuf_2 drove it from 240 um away. The slow
# corner reads about 1.65 times the typical one, so the aim is 0.22 ns.
set eco_clock_pin_slew 0.22

# The core tree of the second grade run had 0.632 ns of skew against 0.6 with OCV at the slow
# corner, 0.695 ns before the common-path credit. Its latest leaves sit behind slow upper branches,
# and larger leaf buffers there only came later, while about 35 leaves of registers came early, up
# to 0.26 ns before the rest. Each leaf whose registers come more than 0.62 ns (before the credit)
# ahead of the latest gets a clkbuf_2 ahead of it, about 0.16 ns at the slow corner. A clock delay
# buffer in the leaf's place broke the clock pins' slew, 37 leaves over 0.22 ns.
set eco_clock_skew {core_clk 0.62}
set eco_clock_delay_cell sky130_fd_sc_hd__clkbuf_2
