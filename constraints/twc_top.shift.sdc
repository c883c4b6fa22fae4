# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Every flop loads from its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# The clocks stay asynchronous while shifting. No chain changes clock, and the
# register port's handshake keeps its synchronisers, so the crossing paths are
# bounded to one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Resets
# Both resets stay asynchronous and reach only the first stage of their
# synchronisers, cfg_rst_n in both domains. The zero input delay anchors the
# path, which is bounded to half the shift period in place of the clock check
# and has no hold check.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
# The delay is taken against the clock alone, with no reference pin, because a
# reference pin would add the synchroniser's clock latency to a bound that
# ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Other ports
# The tester changes every port at half the shift period. Chain 67 and the
# register port belong to cfg_clk, and every other port to clk.
set core_inputs [get_ports {pix_data* bx_strobe scan_en}]
set core_outputs [get_ports lb_data*]
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set config_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[67]}]
set_input_delay {*}$config_outside -max 5000 $config_inputs
set_input_delay {*}$config_outside -min 0 $config_inputs

set config_outputs [get_ports {reg_ack reg_rdata* scan_out[67]}]
set_output_delay {*}$config_outside -max 5000 $config_outputs
set_output_delay {*}$config_outside -min 0 $config_outputs
