# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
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
set_load 3 [all_outputs]

# PORT BUDGETS
# The tester and the top's functional ports both change at half the shift
# period. Minimum delays are 0, as in func, so the same hold repair serves.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [all_outputs]
set_output_delay {*}$outside -max 5000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
