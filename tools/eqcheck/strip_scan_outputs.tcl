source flow/open.tcl

# The reference has no scan outputs, so the copy that is proved loses them too.
set block [ord::get_db_block]
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(OUTPUT)
