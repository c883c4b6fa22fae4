source flow/open.tcl

set block [ord::get_db_block]

# SCAN OUTPUTS
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

# UNUSED SPARE FLOPS
# With registers paired, the checker refuses a flop without a partner that
# another flop's scan input reads, although scan_en is held at 0. Each unused
# spare flop is therefore cut out of this copy of its chain, its loads moved
# to its own scan input, and only where nothing but buffers and scan inputs
# read it. The spares and their tie nets are marked dont_touch, which is
# cleared in this copy first.
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne "SIGNAL"} continue
        set iterm
    }
}

proc scan_loads_only {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        set outputs [signal_pins $inst OUTPUT]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength $outputs] == 1} {
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL" && [scan_loads_only $next]} continue
        }
        puts "[$inst getName]/[[$iterm getMTerm] getName] reads the spare"
        return 0
    }
    return 1
}

set channel [open $::env(SPARES)]
set header [split [gets $channel] \t]
set unused {}
set flops 0
while {[gets $channel line] >= 0} {
    set record [dict create {*}[concat {*}[lmap column $header value [split $line \t] { list $column $value }]]]
    if {[dict get $record clock] eq "-"} continue
    incr flops
    if {![dict exists $record fix] || [dict get $record fix] eq "-"} {
        lappend unused [dict get $record instance]
    }
}
close $channel

foreach name $unused {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        puts "spare flop $name is not in the layout"
        exit 1
    }
    set output [[lindex [signal_pins $flop OUTPUT] 0] getNet]
    set scan_in [[$flop findITerm SI] getNet]
    $flop setDoNotTouch false
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch false
        }
    }
    if {$output ne "NULL"} {
        if {$scan_in eq "NULL" || ![scan_loads_only $output]} {
            puts "spare flop $name is read by more than its scan chain"
            exit 1
        }
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $scan_in
        }
    }
    odb::dbInst_destroy $flop
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
puts "spare flops bypassed: [llength $unused] of $flops"

# NETLIST
# Fillers and taps have no function, and the job lets the checker drop
# nothing by itself.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $::env(OUTPUT)
