# Writes a copy of a netlist in which the clock gate GATE has its enable tied
# to VALUE, so that it clocks its registers in every cycle (1) or never (0).
# The copy is a generated test input for the build folder.
source flow/open.tcl

set block [ord::get_db_block]
set gate [$block findInst $::env(GATE)]
if {$gate eq "NULL" || ![string match "ICG*" [[$gate getMaster] getName]]} {
    puts "error: no clock gate $::env(GATE)"
    exit 2
}

set value $::env(VALUE)
set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "gate_enable_tie"]
set constant [odb::dbNet_create $block "gate_enable_constant"]
[$tie findITerm [expr {$value ? "H" : "L"}]] connect $constant

set enable [$gate findITerm ENA]
set was [[$enable getNet] getName]
$enable disconnect
$enable connect $constant
puts "tied $::env(GATE)/ENA to $value, was $was"

write_verilog $::env(OUTPUT)
