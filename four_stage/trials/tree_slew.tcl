# clock-tree trial D9: every cell of the kit, and the core tree aims at 0.20 ns of slew
source four_stage/settings.tcl
unset clock_dont_use
set clock_core_max_slew 0.20
