# ============================================================================
# abstract.tcl : tile LEF and Liberty for one corner
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set corner $::env(ABSTRACT_CORNER)
file mkdir $tile_views

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, which makes hold at the top look better than it is.
set source [open $::env(TILE_SDC) r]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sink [open $tile_sdc w]
puts -nonewline $sink [join $kept "\n"]
close $sink

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, every view gets the slow clock-to-output.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(TILE_ODB)

# A tile with its clock tree is timed with propagated clocks, and a routed
# one on extracted wires.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] < 100}]
set routed [expr {[$clock_net getWire] ne "NULL"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $tile_sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
puts "abstract: clock tree $tree_built, routed $routed"

write_timing_model -library_name ${tile_master}_$corner -cell_name $tile_master [tile_lib $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $tile_lef
}
