# Rewires three spares of group GROUP in a routed top, as a fix would: the
# NAND2 takes a core reset net and the register port's write data bit 4, the
# flop takes the NAND2's output on D, and the inverter takes the flop's
# output. It writes the layout (OUTPUT.def), its netlist (OUTPUT.v) and the
# spare list twice, with the three marked as used by FIX (OUTPUT_marked.tsv)
# and left unmarked (OUTPUT_unmarked.tsv). All are generated test inputs for
# the build folder.
source flow/open.tcl

set block [ord::get_db_block]
set group $::env(GROUP)

# Names are compared without the escapes that the database may keep.
proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "error: [llength $found] instances match $pattern"
        exit 2
    }
    return [lindex $found 0]
}

# The spares and their tie nets carry the keep setting, which is lifted here.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
}

# TAPPED NETS
set reset_net [[[find_one {u_reset_tree.top_rst_n*}] findITerm QN] getNet]
set data_net [[[find_one {u_reg_core.access_wdata\[4\]*}] findITerm QN] getNet]

# REWIRING
set nand [find_one "spare_${group}_nand2_0"]
set flop [find_one "spare_${group}_sdf_0"]
set inverter [find_one "spare_${group}_inv_0"]
set flop_data [odb::dbNet_create $block "${group}_fix_data"]
set inverted [odb::dbNet_create $block "${group}_fix_inverted"]

move_pin $nand A $reset_net
move_pin $nand B $data_net
move_pin $nand Y $flop_data
move_pin $flop D $flop_data
move_pin $inverter A [[$flop findITerm QN] getNet]
move_pin $inverter Y $inverted
set used [list [$nand getName] [$flop getName] [$inverter getName]]
puts "rewired [join $used {, }]: [$reset_net getName] and [$data_net getName] tapped"

write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v

# SPARE LISTS
set source [open $::env(SPARES)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
foreach {suffix mark} [list marked $::env(FIX) unmarked -] {
    set list [open $::env(OUTPUT)_$suffix.tsv w]
    puts $list "[lindex $lines 0]\tfix"
    foreach line [lrange $lines 1 end] {
        set fix [expr {[lindex [split $line "\t"] 1] in $used ? $mark : "-"}]
        puts $list "$line\t$fix"
    }
    close $list
}
