# CORE CLOCK
create_clock -name clk -period 891 [get_ports clk]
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
# Shift is timed in its own mode, so scan_en is held low here. This also keeps
# every clock gate's test enable off, so the gates are timed on their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Every tile port faces a repeater or a register of the top in the spine or a
# channel, so a BUFx4 drives each input and each output sees about 15 um of
# M5 wire and one repeater input (3 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers. The wire
# across the top is up to 300 um of repeated M6 and M7 at about 0.65 ps/um at
# SS, so we give it 200 ps. Minimum delays are 0, so hold is repaired inside the
# tile and not left to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel matrix, north edge. The top's pins see 360 ps, plus the wire across the
# top (200), which leaves 304 ps for the tile's rank 0 after uncertainty.
set pixel_inputs [get_ports pix_data*]
set_input_delay {*}$outside -max 560 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# Latency buffers, south edge. The top's pins need 400 ps, plus the wire (200),
# which leaves 264 ps for the tile's rank 28 and its path to the pin.
set buffer_outputs [get_ports lb_data*]
set_output_delay {*}$outside -max 600 $buffer_outputs
set_output_delay {*}$outside -min 0 $buffer_outputs

# Spine registers, west edge. Sequencer, reset tree, tile bus and calibration
# select come from registers of the top, so each input gets their clock-to-output
# (about 130 ps at SS) and the wire (200).
set spine_inputs [get_ports {rst_n seq_slot* csr_sel csr_we csr_addr* csr_wdata* cal_select cal_pixel*}]
set_input_delay {*}$outside -max 330 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Read data and the calibration tap are ORed over sixteen tiles (about 80 ps)
# before the top's registers, so each output gets the wire (200), the OR tree and
# the register's setup (40).
set spine_outputs [get_ports {csr_rdata* cal_valid cal_bin* cal_time*}]
set_output_delay {*}$outside -max 320 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports, west edge. They are static in this mode but still carry a real
# path, so they get half the period against clk.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 445 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
