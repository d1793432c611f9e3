# spare pins that release 1.4's change connects; every other pin of these spares stays on its tie net
instance	cell	cluster	pin	net
spare_c07_o21ai_0_0	sky130_fd_sc_hd__o21ai_0	c07	A1	net1967
spare_c07_o21ai_0_0	sky130_fd_sc_hd__o21ai_0	c07	A2	_00963_
spare_c07_o21ai_0_0	sky130_fd_sc_hd__o21ai_0	c07	B1	net4180
spare_c07_o21ai_0_0	sky130_fd_sc_hd__o21ai_0	c07	Y	id_revision_read
spare_c07_inv_1_0	sky130_fd_sc_hd__inv_1	c07	A	id_revision_read
spare_c07_inv_1_0	sky130_fd_sc_hd__inv_1	c07	Y	id_revision_read_n
