# clock-tree trial D12: D8's cells with no skew on purpose between registers
source four_stage/trials/tree_cells.tcl
set clock_tree_options {-may_skew 0}
