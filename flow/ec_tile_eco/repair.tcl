# ============================================================================
# repair.tcl : setup and hold repair of the change on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
load_stage 15_eco_route [list $setup_corner $hold_corner]
set_propagated_clock [all_clocks]
set_thread_count $threads
extract_routed $build_dir/16_eco_repair.before.spef $sdc_file
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the new cells and the nets that the change routed may change. Both
# corners are loaded, as in the released hold stage, so that hold at the
# fast corner is seen.
set source [open $build_dir/15_eco_route.nets r]
set change_nets [dict create]
foreach name [split [string trim [read $source]] "\n"] {
    dict set change_nets $name 1
}
close $source

set start [eco_start_cells]
set statuses [eco_lock_start $start]
set routed [eco_routed_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [string map {\\ {}} [$inst getName]]]} {
        $inst setDoNotTouch 1
    }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $change_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set held_ends [eco_focus_setup $start]
repair_timing -setup -setup_margin $eco_route_setup_margin
# The new cells give back the slack above the aim in smaller cells, where
# the tool's hook allows it without new logic.
set ::eco_recover_margin $eco_route_setup_margin
if {![run_hook eco/recover_area]} {
    repair_timing -recover_power 100 -skip_pin_swap -skip_vt_swap -setup_margin $eco_route_setup_margin
}
eco_unfocus_setup $held_ends
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    }
}
puts "eco: [llength $changed_cells] cells new or sized by the repair padded by $eco_repair_padding sites"
if {[llength $changed_cells] > 0} {
    set_placement_padding -instances [get_cells $changed_cells] -left $eco_repair_padding -right $eco_repair_padding
}
eco_pad_complex $start
detailed_placement
check_placement -verbose

eco_hold_start $start 0
foreach net $held {
    $net setDoNotTouch 0
}
eco_unlock $statuses
global_connect
puts "eco: [eco_unroute_changed $routed] routed nets changed by repair"

save_stage 16_eco_repair
