port	net	driver	role
clk	-	-	clock pin of the chosen spare flop, left on its clock tree leaf
scan_en	-	-	scan enable of the chosen spare flop, left as it is
scan_in	-	-	scan input of the chosen spare flop, left on its chain
saturated_n	-	-	QN of the chosen spare flop, which keeps its next scan input and gains the fix's loads
reset	_02509_	u_reset_tree.top_rst_n$_DFF_P_/QN	core reset of the top's own registers, active high (QN of the tree's register for the top)
intercept_load	_05915_	_09183_/Y	load enable of u_calibration.intercept_write (INVx1 of the OR3 _09182_), high at CAL_RMW_READ with bus_done
overflow_positive	_05910_	remap41081/Y	intercept sum above +2047 (AND2x2), the mux select that writes +2047
overflow_negative_n	_05912_	_09180_/Y	intercept sum below -2048, active low (OR2x2), the mux select that writes -2048
release_write	_03842_	_07120_/Y	u_reg_core.state at PORT_RELEASE with access_we (NOR2x1), shared by the top register writes
status_address	_03695_	_06973_/Y	u_reg_core.access_addr equal to 0x0002 (AND3x1)
clear_bit_n	_00162_	u_reg_core.access_wdata[4]$_DFFE_PP_/QN	QN of u_reg_core.access_wdata[4]
status_read_n	_03722_	_07000_/Y	STATUS read that loads u_reg_core.read_data, active low (INVx1 of the AND2x2 _06999_)
read_data_4_old	_03744_	_07022_/Y	release 2.0's D of u_reg_core.read_data[4] (OAI21x1), taken off the D pin
read_data_4_new	eco2_read_data_4	-	new D of u_reg_core.read_data[4]
