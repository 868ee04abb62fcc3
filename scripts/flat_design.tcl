# ============================================================================
# flat_design.tcl : both levels linked flat, with their parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner    $::env(FLAT_CORNER)
set tile_cell $::env(TILE_NAME)
set top_cell  arvika_ec

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# Every flavour is read, so that a netlist with cells of a flavour that the
# flow does not use yet still links.
# The sequential libraries are the copies whose clock gates pass the clock
# with the test enable held at 1 (scripts/liberty_gate_arcs.py), as sign-off
# times them; with the kit's own, shift leaves every register behind a clock
# gate untimed.
foreach tag {L R SL} {
    set vt [vt_name $tag]
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_cell

set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {[llength $tiles] != 12} {
    error "flat: [llength $tiles] instances of $tile_cell, 12 expected"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A level has its tree when no register clock pin sits on its clock input
# net. Without trees on both levels the clocks stay ideal.
proc registers_on_net {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_property $cell liberty_cell] is_sequential] ||
            [regexp {^ICG} [get_property $cell ref_name]]} {
            incr count
        }
    }
    return $count
}

set tile_clock_net [get_nets [get_full_name [lindex $tiles 0]]/clk]
set top_clock_net  [get_nets -of_objects [get_ports clk]]
set top_tree       [expr {[registers_on_net $top_clock_net] == 0}]
set tile_tree      [expr {[registers_on_net $tile_clock_net] == 0}]
set clock_tree     [expr {$top_tree && $tile_tree}]
set ::clock_tree_built $clock_tree

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The constraints count port budgets from the mean register arrival, which
# needs the tree and its parasitics, so they are read last.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_sdc $::env(FLAT_SDC)
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
