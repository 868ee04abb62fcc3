# ============================================================================
# settings.tcl : four-tap tile, values that differ from the tile's
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The hold repair at both corners reads the constraints again on the
# extracted wires, so that the port budgets count from the register that
# sign-off takes. With the register chosen before extraction, the repair read
# the fast-corner hold of err_phase[3] into u_adapt.error_base[3] as +0.7 ps
# and stopped there to keep setup slack in its own view. Timed as sign-off
# times it, that path had -4.6 ps of hold and 36 ps of setup.
set hold_reference_extracted 1
