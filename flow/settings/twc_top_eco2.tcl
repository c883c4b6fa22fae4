source [file join [file dirname [info script]] twc_top.tcl]
