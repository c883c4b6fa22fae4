source [file join [file dirname [info script]] twc_top.tcl]

# CHANGED REGISTERS
# Registers whose next state the patch changes, as synthesis names them
# without the suffix of the flop kind. Their fan-in cones are copied whole.
set changed_registers {
    u_reg_core.cal_step_shift[*]
    u_reg_core.read_data[8]
    u_reg_core.read_data[9]
    u_calibration.intercept_write[*]
}

# NEW CELLS
# New gates and nets take this prefix. New flops keep their register names.
set eco_prefix eco1_

# PLACEMENT
# Fillers are taken out within this distance of each new cell's target, so
# that the legaliser finds free sites without moving anything else.
set eco_clearing 3.0

# REPAIR OF NEW PATHS
# New paths are repaired on global routes with a setup margin, because
# extraction reads them about 10 ps worse than the estimates. Hold takes the
# flow's own margin.
set eco_setup_margin 10
