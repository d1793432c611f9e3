# clock-tree trial: no skew spent on data paths
source four_stage/settings.tcl
set clock_tree_options {-useful_skew 0}
