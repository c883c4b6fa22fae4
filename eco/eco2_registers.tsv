netlist	reference
spare_sequencer_sdf_0	u_reg_core.saturated$_SDFFE_PP0P_
