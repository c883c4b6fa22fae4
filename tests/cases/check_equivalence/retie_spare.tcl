# Ties the first input of the first spare gate that the fix uses back to its
# group's tie net. The database it writes is a generated test input for the
# build folder. The ECO's keep settings are cleared on the gate and both nets.
source flow/open.tcl

set block [ord::get_db_block]
set channel [open $::env(SPARES)]
set header [split [gets $channel] \t]
set used {}
while {[gets $channel line] >= 0} {
    set record [dict create {*}[concat {*}[lmap column $header value [split $line \t] { list $column $value }]]]
    if {[dict get $record fix] eq $::env(FIX) && [dict get $record clock] eq "-"} {
        lappend used [list [dict get $record instance] [dict get $record group]]
    }
}
close $channel
if {![llength $used]} {
    puts "no spare gate marked $::env(FIX)"
    exit 1
}

lassign [lindex [lsort -index 0 $used] 0] name group
set gate [$block findInst $name]
set tie [$block findNet spare_${group}_tie]
if {$tie eq "NULL"} {
    puts "no tie net spare_${group}_tie"
    exit 1
}
foreach iterm [lsort -command {apply {{a b} { string compare [[$a getMTerm] getName] [[$b getMTerm] getName] }}} [$gate getITerms]] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
        set old [[$iterm getNet] getName]
        $gate setDoNotTouch false
        [$iterm getNet] setDoNotTouch false
        $tie setDoNotTouch false
        $iterm disconnect
        $iterm connect $tie
        puts "retied $name/[$mterm getName]: $old to [$tie getName]"
        write_db $::env(OUTPUT)
        exit 0
    }
}
puts "no input of $name off its tie"
exit 1
