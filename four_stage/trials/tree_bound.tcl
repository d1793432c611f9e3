# clock-tree trial: a skew bound of 0.2 ns for the tree step
source four_stage/settings.tcl
set clock_max_skew 0.2
