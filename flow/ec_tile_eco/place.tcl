# ============================================================================
# place.tcl : new cells placed and repaired, start cells locked
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
load_stage 13_eco_cone $setup_corner
set_propagated_clock [all_clocks]
set_thread_count $threads
global_connect

# U stage and increment paths, by their end registers
proc report_cone {label} {
    foreach {name pattern} {update u_adapt.accumulators*/D increment u_adapt.increments*/D} {
        set pins [get_pins -quiet -hierarchical $pattern]
        if {[llength $pins] == 0} {
            continue
        }
        set setup [lindex [find_timing_paths -to $pins -path_delay max] 0]
        set hold  [lindex [find_timing_paths -to $pins -path_delay min] 0]
        puts [format "cone %s %s: setup %.1f ps, hold %.1f ps" $label $name \
                  [get_property $setup slack] [get_property $hold slack]]
    }
    puts [format "cone %s all: setup %.1f ps, hold %.1f ps" $label \
              [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Fill goes back in at the end of the change, so every gap is free now.
set start [eco_start_cells]
remove_fillers
set statuses [eco_lock_start $start]

# The placer spreads the new cells over the free sites around their nets,
# where averaging alone stacked them and legalizing moved 883 of them by up
# to 10 um.
eco_pad_complex $start
global_placement -skip_initial_place -density $eco_place_density
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cone placed

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------

set routed [eco_routed_pins]
eco_hold_start $start 1
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_isolation_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

repair_design
set held_ends [eco_focus_setup $start]
repair_timing -setup -setup_margin $eco_place_setup_margin
# The new cells give back the slack above the aim in smaller cells, where
# the tool's hook allows it without new logic.
set ::eco_recover_margin $eco_place_setup_margin
if {![run_hook eco/recover_area]} {
    repair_timing -recover_power 100 -skip_pin_swap -skip_vt_swap -setup_margin $eco_place_setup_margin
}
eco_unfocus_setup $held_ends
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

eco_hold_start $start 0
eco_unlock $statuses
global_connect
puts "eco: [eco_unroute_changed $routed] held nets changed by repair"

estimate_parasitics -placement
report_cone repaired
report_stage_timing 14_eco_place placement
save_stage 14_eco_place
