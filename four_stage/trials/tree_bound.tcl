# clock-tree trial D11: D8's cells with a skew bound of 0.2 ns for the tree step
source four_stage/trials/tree_cells.tcl
set clock_max_skew 0.2
