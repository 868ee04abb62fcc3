# ============================================================================
# eco.tcl : threshold swaps for slew on the routed top
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 10_fill
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads
read_spef $build_dir/10_fill.spef

# ----------------------------------------------------------------------------
# Slew of the scan enable tree
# ----------------------------------------------------------------------------

# Both modes hold scan_en constant, so the repairs of the earlier stages
# never see the slew of its buffer tree, which sign-off checks on every net.
# Here it is released, and each driver of a net over the slew limit takes
# its LVT twin. The twins share their footprint and pins, so no cell moves
# and no wire changes.
unset_case_analysis [get_ports $scan_enable]

# Pins over their slew limit at the slow corner, from the timer's report
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner SS}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unread line of the slew report: $line"
        }
    }
    return $pins
}

proc net_driver {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "eco: [get_full_name $net] has [llength $drivers] cell drivers"
    }
    get_cells -of_objects $drivers
}

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set violators [slew_violators]
    puts "eco: round $round, [llength $violators] pins over their slew limit"
    if {[llength $violators] == 0} {
        break
    }
    set drivers {}
    foreach pin $violators {
        dict set drivers [get_full_name [net_driver $pin]] 1
    }
    set changed 0
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
            continue
        }
        replace_cell [get_cells $name] $twin
        lappend swapped "$name $master $twin"
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
foreach entry $swapped {
    puts "eco: [lindex $entry 0] [lindex $entry 1] to [lindex $entry 2]"
}
set left [slew_violators]
if {[llength $left] > 0} {
    error "eco: [llength $left] pins stay over their slew limit, first [lindex $left 0]"
}
set_case_analysis 0 [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $build_dir/11_eco.spef
report_stage_timing 11_eco extracted
report_long_nets 11_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/11_eco.timing.rpt

save_stage 11_eco
write_verilog -remove_cells $filler_cells $build_dir/11_eco.v
