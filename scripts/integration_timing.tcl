# ============================================================================
# integration_timing.tcl : port slacks by group and scan_en settling
# ============================================================================

# Figures of the integration notes, read from the whole block (both levels'
# netlists and parasitics) in one mode and corner:
# - the mean clock arrival at the top's own registers, from which the port
#   budgets count;
# - the worst setup and hold slack of each port group, from which the notes
#   take how far a neighbour's register may be clocked away from that
#   mean;
# - in func at SS, the delay of the scan_en tree to its farthest scan
#   enable or clock gate test enable, and the least time for which scan_en
#   must be stable before a capture edge at the block's clock pin, with the
#   case analysis on scan_en removed.
# It judges nothing; a group without a timed path, or scan_en without a
# pin to reach, fails it.
#
# Seen to fail on a scratch copy of the functional constraints without the
# AHB-Lite input delays, whose group then has no timed path:
#   mkdir -p build/checks/bad
#   grep -v fabric_inputs constraints/arvika_ec.func.sdc > build/checks/bad/func.sdc
#   make integration-timing-func-FF INTEGRATION_FUNC_SDC=build/checks/bad/func.sdc

source [file dirname [info script]]/flat_design.tcl

set mode $::env(FLAT_MODE)
set name "integration_timing $mode $corner"

proc fail {message} {
    global name
    puts "FAIL $name: $message"
    exit 1
}

if {!$clock_tree} {
    fail "no clock tree on both levels"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Label, direction and ports of each group, as the integration notes list
# their budgets
set groups {
    rx_sample       in  {rx_sample*}
    tx_symbol       in  {tx_symbol*}
    compute_outputs out {out_sample* out_decision* out_valid}
    ahb_inputs      in  {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
    ahb_outputs     out {hreadyout hrdata* hresp}
    scan_in_clk     in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out_clk    out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_in_hclk    in  {scan_in[8]}
    scan_out_hclk   out {scan_out[8]}
}

# Worst slack of the paths that the options select, with the port or pin at
# the named side of the worst path
proc worst {side pin_side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    foreach end $ends {
        if {[get_property $end slack] == $slack} {
            return [list $slack [get_full_name [get_property $end $pin_side]]]
        }
    }
}

foreach {label direction patterns} $groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set row [format "port %-3s %-16s" $direction $label]
    foreach {check delay} {setup max hold min} {
        set result [worst $delay [expr {$direction eq "in" ? "startpoint" : "endpoint"}] $side $ports]
        if {[llength $result] == 0} {
            fail "no $check path $side $label"
        }
        lassign $result slack pin
        append row [format "  %s %8.1f ps (%s)" $check $slack $pin]
    }
    puts $row
}

# ----------------------------------------------------------------------------
# Mean register arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the top's own registers,
# the tiles' registers left out (mean of the early and late rising arrival,
# as the constraints take it).
foreach clock {clk hclk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set path [get_full_name $pin]
        if {[regexp {^([^/]+)/} $path -> instance] && [lsearch -exact [lmap tile $tiles {get_full_name $tile}] $instance] >= 0} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "no clock arrival at $path"
        }
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {$count == 0} {
        fail "no register of the top on $clock"
    }
    puts [format "mean arrival %-4s %7.1f ps over %d registers of the top" $clock [expr {$sum / $count}] $count]
}

# ----------------------------------------------------------------------------
# scan_en settling
# ----------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "SS"} {
    unset_case_analysis [get_ports scan_en]
    set pins [get_fanout -from [get_ports scan_en] -flat -endpoints_only]
    if {[llength $pins] == 0} {
        fail "scan_en reaches no pin"
    }
    foreach clock {clk hclk} {
        set_input_delay 0 -clock $clock [get_ports scan_en]
        set farthest 0.0
        set far_pin {}
        set count 0
        foreach pin $pins {
            set arrival -1e9
            foreach edge {max_rise max_fall} {
                set value [get_property $pin arrival_$edge]
                if {[string is double -strict $value]} {
                    set arrival [expr {max($arrival, $value)}]
                }
            }
            if {$arrival > -1e9} {
                incr count
                if {$arrival > $farthest} {
                    set farthest $arrival
                    set far_pin [get_full_name $pin]
                }
            }
        }
        set result [worst max endpoint -from [get_ports scan_en] -to [get_clocks $clock]]
        if {$count == 0 || [llength $result] == 0} {
            fail "no path from scan_en to $clock"
        }
        lassign $result slack end
        set period [get_property [get_clocks $clock] period]
        puts [format "scan_en %-4s farthest pin %7.1f ps (%s, %d pins)  stable before capture %7.1f ps (worst end %s)" \
            $clock $farthest $far_pin $count [expr {$period - $slack}] $end]
        unset_input_delay -clock $clock [get_ports scan_en]
    }
}

puts "PASS $name"
