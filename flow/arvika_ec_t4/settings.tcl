# ============================================================================
# settings.tcl : four-tap top, values that differ from the top's
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The M8 pair centred on the taller tile leaves no VDD strap over the rows
# south of the tiles, where the release had one cut short by the core's
# edge. Their VDD rails are then fed from the channels alone, 93 um apart,
# and sign-off read 8.1% of drop on them. These rows are kept only between
# the tiles. A placement blockage there left wells without taps.
set south_rows_cut 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A broadcast register's output also feeds its scan successor, which can
# stand far away. In a build on the final tile views, u_config_bus.cfg_valid
# fed a flop 135 um away, and the placement's repair buffered that net ahead
# of the chain's inverter, which stopped the clock tree stage. The stage now
# hangs such an inverter back on its register.
set broadcast_bypass 1
