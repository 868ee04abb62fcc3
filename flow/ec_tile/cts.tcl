# ============================================================================
# cts.tcl : clock tree, timing and hold repair
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

load_stage 5_place_detail $setup_corner

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform's clock wire value is that of M2 and overstates the delay of
# the upper layers that the tree is routed on.
set_wire_rc -clock -layer $clock_layer

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect

check_placement -verbose
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_stage_timing 6_cts
save_stage 6_cts
