source $::env(SETTINGS)
source scripts/timing_common.tcl

read_flat $::env(DESIGN) $::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK) $::env(BLOCK_SPEF)
read_mode_sdc $::env(SDC_FILE)

# SLACK
set mode $::env(MODE)
set corner $::env(CORNER)
set setup_ps [time_ps [worst_slack -max]]
set hold_ps [time_ps [worst_slack -min]]
set setup_tns_ps [time_ps [total_negative_slack -max]]
set hold_tns_ps [time_ps [total_negative_slack -min]]

puts [format "mode %s, corner %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
    $mode $corner $setup_ps $setup_tns_ps $hold_ps $hold_tns_ps]
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup_ps]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold_ps]

set failed 0
foreach {kind slack} [list setup $setup_ps hold $hold_ps] {
    if {$slack < 0} {
        puts "FAIL: $kind slack $slack ps in $mode at $corner"
        report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 3 -format end
        report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -fields {slew cap fanout}
        set failed 1
    }
}
if {[info exists ::env(TRIAL)]} {
    puts "FAIL: trial run, not a result"
    exit 1
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
