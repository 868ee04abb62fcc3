# ============================================================================
# fill.tcl : filler cells, final checks and hand-off files
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 9_route_repair
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# M9 straps between the grid's straps
# ----------------------------------------------------------------------------

# The grid's M9 straps of each rail lie 12.5 um apart, one under each bump.
# Here each rail gets a strap halfway between two of its straps, joined to
# the M8 straps by the same via arrays, so that three straps of a bump's own
# rail stand under each 16 um bump, with 1.05 um and 1.6 um between straps
# of the two rails. M9 lies above every signal layer, so this changes no
# route. Drawn with the grid before placement, the same straps changed the
# repairs' moves of cells off sagging rails, and that build missed setup by
# 148 ps on the tile reset and error broadcast nets.
proc add_half_pitch_straps {net_name step} {
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set straps {}
    set vias   {}
    set mesh_x {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
                    lappend vias [list $via {*}[$box getViaXY]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend mesh_x [$box xMin] [$box xMax]
            }
        }
    }
    if {[llength $straps] == 0 || [llength $vias] == 0} {
        error "fill: no M9 straps or M8 to M9 vias on $net_name"
    }
    set taken {}
    foreach strap $straps {
        dict set taken [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}] 1
    }
    # Candidate straps halfway between the grid's, within the M8 straps
    set mesh_min [tcl::mathfunc::min {*}$mesh_x]
    set mesh_max [tcl::mathfunc::max {*}$mesh_x]
    set candidates {}
    foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        foreach shift [list $step [expr {-$step}]] {
            set middle [expr {($x0 + $x1) / 2 + $shift}]
            if {[dict exists $taken $middle] || [dict exists $candidates $middle]} {
                continue
            }
            if {$x0 + $shift < $mesh_min || $x1 + $shift > $mesh_max} {
                continue
            }
            dict set candidates $middle [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        }
    }
    # Each candidate takes a copy of its neighbours' via arrays at each M8
    # strap that they join; one that gets none is not drawn.
    set copies {}
    foreach entry $vias {
        lassign $entry via x y
        foreach shift [list $step [expr {-$step}]] {
            set middle [expr {$x + $shift}]
            if {[dict exists $candidates $middle] && ![dict exists $copies $middle $y]} {
                dict set copies $middle $y [list $via $middle $y]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set added {}
    set via_count 0
    dict for {middle shape} $candidates {
        if {![dict exists $copies $middle]} {
            continue
        }
        odb::dbSBox_create $wire {*}$shape STRIPE
        dict set added $middle 1
        foreach copy [dict values [dict get $copies $middle]] {
            odb::dbSBox_create $wire {*}$copy STRIPE
            incr via_count
        }
    }
    puts "grid: $net_name gets [dict size $added] M9 straps with $via_count via arrays"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach supply {VDD VSS} {
    add_half_pitch_straps $supply [expr {round($pin_pitch / 2 * $dbu)}]
}

check_placement -verbose
if {![run_hook route_check]} {
    error "fill: no check of the routed wires for this router"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $build_dir/10_fill.spef
report_clock_latency -include_internal_latency
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set pin [$inst getName]/$clock_port
    puts [format "clock: %s %.1f ps" $pin [clock_arrival $pin SS]]
}
report_stage_timing 10_fill extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/10_fill.timing.rpt

save_stage 10_fill
write_verilog -remove_cells $filler_cells $build_dir/10_fill.v
