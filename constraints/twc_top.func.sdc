# CORE CLOCK
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CONFIGURATION CLOCK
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
# Shift has its own mode, so scan_en is held low here, which also keeps every
# clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# The register port crosses between the clocks by a four-phase handshake. Each
# level passes a two-flop synchroniser, and the words beside it are held until
# the level has been seen, so the crossing paths are bounded to one core period
# and have no hold check. Clock groups are not used because they would drop
# the bound.
set_max_delay 891 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 891 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Pixel matrix, north edge
set pixel_inputs [get_ports pix_data*]
set_input_delay {*}$core_outside -max 360 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

# Latency buffers, south edge
set buffer_outputs [get_ports lb_data*]
set_output_delay {*}$core_outside -max 400 $buffer_outputs
set_output_delay {*}$core_outside -min 0 $buffer_outputs

# Bunch-crossing strobe, west edge
set strobe_input [get_ports bx_strobe]
set_input_delay {*}$core_outside -max 400 $strobe_input
set_input_delay {*}$core_outside -min 0 $strobe_input

# Resets, west edge
# Both resets are asserted asynchronously and reach only the first stage of
# two-flop synchronisers: rst_n one in the clk domain, cfg_rst_n one in each
# domain, since the core takes no register-port request while cfg_rst_n is
# low. The zero input delay anchors the path, which is then bounded to 400 ps
# in place of the clock check and has no hold check.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
# The delay is taken against the clock alone, with no reference pin, because a
# reference pin would add the synchroniser's clock latency to a bound that
# ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 400 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register port, west edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config_outside -max 5000 $register_inputs
set_input_delay {*}$config_outside -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_outside -max 5000 $register_outputs
set_output_delay {*}$config_outside -min 0 $register_outputs

# Scan, east edge
# Scan ports are static in this mode and only need a bound. Chain 67 holds the
# cfg_clk flops, so its two ports are timed against cfg_clk. The other chain
# ends can lie in tiles across the die from the east edge, so they get 200 ps.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 200 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set config_scan_input [get_ports {scan_in[67]}]
set_input_delay {*}$config_outside -max 5000 $config_scan_input
set_input_delay {*}$config_outside -min 0 $config_scan_input

set config_scan_output [get_ports {scan_out[67]}]
set_output_delay {*}$config_outside -max 5000 $config_scan_output
set_output_delay {*}$config_outside -min 0 $config_scan_output
