# release 1.3 pins that release 1.4's change moves to another net
instance	cell	pin	from	to
load_slew3126	sky130_fd_sc_hd__buf_4	A	net4180	id_revision_read_n
