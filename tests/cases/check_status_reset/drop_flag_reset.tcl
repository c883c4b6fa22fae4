# Writes a copy of a netlist in which the register FLAG no longer sees the core
# reset: every input of the flag's own logic that a core reset register drives,
# through buffers and inverters, is tied to the reset's inactive value. The
# copy is a generated test input for the build folder.
source flow/open.tcl

set block [ord::get_db_block]

proc is_register {inst} {
    regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set flags {}
foreach inst [$block getInsts] {
    if {[string match $::env(FLAG) [$inst getName]] && [is_register $inst]} {
        lappend flags $inst
    }
}
if {[llength $flags] != 1} {
    puts "error: [llength $flags] registers match $::env(FLAG)"
    exit 2
}
set flag [lindex $flags 0]
set data_pin [$flag findITerm D]

# FLAG'S OWN LOGIC
# A gate belongs to it when every load of its output is the flag's D pin or
# an input of a gate that already belongs, so no other register changes.
set own [dict create]
set changed 1
while {$changed} {
    set changed 0
    set pending [list [$data_pin getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set gate [$driver getInst]
        if {[is_register $gate] || [[$gate getMaster] isBlock]} {
            continue
        }
        if {![dict exists $own [$gate getName]]} {
            set private 1
            foreach load [$net getITerms] {
                if {$load eq $driver} {
                    continue
                }
                set load_inst [$load getInst]
                if {!([$load_inst getName] eq [$flag getName] && [[$load getMTerm] getName] eq "D") && ![dict exists $own [$load_inst getName]]} {
                    set private 0
                }
            }
            if {!$private || [llength [$net getBTerms]]} {
                continue
            }
            dict set own [$gate getName] 1
            set changed 1
        }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
puts "[dict size $own] gates of logic serve only [$flag getName]"

# RESET INPUTS
# The core reset registers hold 1 while the reset is inactive.
set tied 0
foreach name [dict keys $own] {
    set gate [$block findInst $name]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value 1
        set driver [driver_of [$iterm getNet]]
        while {$driver ne ""} {
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^(INV|CKINV)} $master]} {
                set value [expr {1 - $value}]
            } elseif {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set driver [driver_of [[$source findITerm A] getNet]]
        }
        if {$driver eq "" || ![is_register $source]
            || ![regexp {^(u_reset_tree|u_core_reset_sync)\.} [$source getName]]} {
            continue
        }
        if {[[$driver getMTerm] getName] eq "QN"} {
            set value [expr {1 - $value}]
        }
        set cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "flag_reset_tie_$tied"]
        set constant [odb::dbNet_create $block "flag_reset_constant_$tied"]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $constant
        set pin [[$iterm getMTerm] getName]
        set reset_net [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $constant
        puts "tied $name/$pin to $value, was $reset_net from [$source getName]"
        incr tied
    }
}
if {!$tied} {
    puts "error: no core reset reaches the own logic of [$flag getName]"
    exit 2
}

write_verilog $::env(OUTPUT)
