# clock-tree trial D8: the tree may not use the weakest buffers and inverters
source four_stage/settings.tcl
set clock_dont_use {sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_1
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1}
