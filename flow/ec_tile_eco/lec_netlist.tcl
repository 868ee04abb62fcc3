# ============================================================================
# lec_netlist.tcl : ECO tile netlist for the equivalence check
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

read_db $build_dir/20_eco_fill.odb
set block [ord::get_db_block]

# The scan outputs are left out, as the reference leaves them out.
set outputs {}
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out\\\[*" [$bterm getName]]} {
        lappend outputs $bterm
    }
}
if {[llength $outputs] != $scan_chains} {
    error "lec: [llength $outputs] scan outputs, not $scan_chains"
}
foreach bterm $outputs {
    odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $filler_cells $build_dir/20_eco_fill.lec.v
