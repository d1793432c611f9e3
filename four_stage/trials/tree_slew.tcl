# clock-tree trial: the core tree aims at 0.20 ns of slew
source four_stage/settings.tcl
set clock_core_max_slew 0.20
