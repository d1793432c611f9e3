# clock-tree trial: the tree takes only buffers and inverters of size 8 and up, so that no small
# cell is left on a long upper net
source four_stage/settings.tcl
lappend clock_dont_use sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkinv_2
