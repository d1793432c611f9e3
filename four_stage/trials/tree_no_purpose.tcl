# clock-tree trial: no skew on purpose between registers
source four_stage/settings.tcl
set clock_tree_options {-may_skew 0}
