proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# The kit's Liberty of one corner, RVT first because it sets the units. Where
# the kit ships two releases of a file, the older one is taken, as sign-off
# does.
proc liberty_files {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
            if {![llength $found]} {
                fail "no $group $vt Liberty at $corner"
            }
            lappend files [lindex $found 0]
        }
        set sequential $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        if {![file exists $sequential]} {
            fail "missing $sequential"
        }
        lappend files $sequential
    }
    return $files
}

# sta reads no LEF, and needs none for a netlist.
proc read_kit {corner} {
    if {[llength [info commands read_lef]]} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
        if {[info exists ::env(BLOCK_LEFS)]} {
            foreach lef $::env(BLOCK_LEFS) {
                read_lef $lef
            }
        }
    }
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
}

# A level from its DEF, or from its netlist alone.
proc read_level {design layout_file} {
    if {![file exists $layout_file]} {
        fail "missing $layout_file"
    }
    read_kit [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    if {[file extension $layout_file] eq ".def"} {
        read_def $layout_file
    } else {
        read_verilog $layout_file
        link_design $design
    }
}

# The top and every copy of the block from their final netlists, and their
# parasitics, the block's under each instance's path.
proc read_flat {top netlists top_spef block block_spef} {
    foreach file [concat $netlists [list $top_spef $block_spef]] {
        if {$file ne "" && ![file exists $file]} {
            fail "missing $file"
        }
    }
    read_kit $::env(CORNER)
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {[llength [info commands ord::get_db]]} {
        link_design -hier $top
    } else {
        link_design $top
    }
    set copies {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $block} {
            lappend copies $cell
        }
    }
    if {![llength $copies]} {
        fail "$top holds no instance of $block"
    }
    # A trial on netlists without parasitics shows that the script runs, and
    # never passes.
    if {$top_spef eq "" || $block_spef eq ""} {
        if {![info exists ::env(TRIAL)]} {
            fail "no parasitics for $top or $block"
        }
        puts "note: trial without parasitics, wires count as zero"
        return $copies
    }
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $block_spef
    }
    puts "note: $top with [llength $copies] copies of $block, parasitics from $top_spef and $block_spef"
    return $copies
}

proc read_parasitics_or_estimate {spef} {
    if {$spef ne ""} {
        if {![file exists $spef]} {
            fail "missing $spef"
        }
        read_spef $spef
        puts "note: parasitics from $spef"
        return
    }
    if {![llength [[ord::get_db_block] getRows]]} {
        fail "no SPEF and no placement to estimate parasitics from"
    }
    source $::rc_script
    estimate_parasitics -placement
    puts "note: no SPEF given, parasitics estimated from placement"
}

# The constraints see a built tree unless told otherwise, so clocks are
# propagated through it.
proc read_mode_sdc {sdc} {
    if {![file exists $sdc]} {
        fail "missing $sdc"
    }
    set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
    read_sdc $sdc
}

# Liberty of ASAP7 counts time in ps, which is what the timer reports.
proc time_ps {value} {
    if {![string is double -strict $value]} {
        fail "cannot read time '$value'"
    }
    return [expr {double($value)}]
}
