# ============================================================================
# flat_timing.tcl : setup and hold of the whole block, one mode and corner
# ============================================================================

# Seen to fail on the placed netlists with the shift clock cut to 1.5 ns in a
# scratch copy of the shift constraints:
#   sed 's/-period 10000 \[get_ports clk\]/-period 1500 [get_ports clk]/' \
#       constraints/arvika_ec.shift.sdc > build/checks/bad/shift.sdc
#   make flat-timing-shift-SS FLAT_SHIFT_SDC=build/checks/bad/shift.sdc

source [file dirname [info script]]/flat_design.tcl

set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set name   "flat_timing $mode $corner"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set failures {}
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        puts "FAIL $name: no $check slack (worst '$worst', total '$total')"
        exit 1
    }
    set endpoints [sta::endpoint_violation_count $side]
    puts [format "%-5s %-2s %-5s worst %8.1f ps  total %10.1f ps  %6d failing endpoints" \
        $mode $corner $check $worst $total $endpoints]
    if {$worst < 0} {
        lappend failures [format "%s worst %.1f ps" $check $worst]
    }
}

set clocks [expr {$clock_tree ? "propagated" : "ideal, no tree on both levels"}]
puts "clocks $clocks"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1
}
foreach {side check} {max setup min hold} {
    with_output_to_variable worst_path {report_checks -path_delay $side -sort_by_slack -digits 1}
    if {[regexp {Startpoint: (\S+)} $worst_path -> start] && [regexp {Endpoint: (\S+)} $worst_path -> end]} {
        puts "worst $check path: $start to $end"
    }
}
set file [open $report w]
puts $file $paths
close $file

if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]"
    exit 1
}
puts "PASS $name"
