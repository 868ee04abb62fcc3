# ============================================================================
# released_top.tcl : the released routed top, loaded for timing
# ============================================================================

# $start is the released database without its suffix, with its DEF, netlist
# and parasitics beside it. With more than one corner each corner's
# libraries are read under their own name; with one, the libraries are read
# alone. The tile's views are read from TILE_VIEWS.
proc eco_load_released_top {start corners} {
    global trunk_cell trunk_lef sdc_file threads
    set ::clock_tree_built 1
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner] [list [trunk_lib $corner] [tile_lib $corner]]] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_db $start.odb
    if {[[ord::get_db] findMaster $trunk_cell] eq "NULL"} {
        read_lef $trunk_lef
    }
    read_top_constraints $sdc_file
    set_mesh_rc
    set_propagated_clock [all_clocks]
    set_thread_count $threads
    read_spef $start.spef
}
