# ============================================================================
# recover_area.tcl : area given back by the change's new cells
# ============================================================================

# The new cells give back the setup slack above the repair's aim in smaller
# cells. No logic is rebuilt and no threshold or pin is swapped, so that
# the recovery adds no gates.
repair_timing -recover_power 100 -skip_remap -skip_pin_swap -skip_vt_swap -setup_margin $::eco_recover_margin
