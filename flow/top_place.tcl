source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script
set block [ord::get_db_block]

# CELL CHOICE
# The top's paths meet timing in LVT, so SLVT is kept out of its repairs,
# because it counts against the Vt mix.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# PORT BUFFERS AND REPEATERS
buffer_ports

# scan_en is free here, so that repair builds its buffer tree and times the
# shift paths through SI. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
relax_scan_enable
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin

# LEGALISE
# Logic that repair made joins the spine group. New buffers and inverters
# stay free to sit in the channels and edge strips along their wires.
set logic [$block findGroup spine_logic]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![$inst isFixed]
            && ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        $logic addInst $inst
    }
}
detailed_placement
improve_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
