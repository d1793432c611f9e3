# clock-tree trial D13: D8's cells with no skew spent on data paths
source four_stage/trials/tree_cells.tcl
set clock_tree_options {-useful_skew 0}
