# ============================================================================
# settings.tcl : top flow settings by stage
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set design          arvika_ec
set build_dir       $::env(TOP_BUILD)
set sdc_file        $::env(TOP_SDC)
set netlist         $::env(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

set tile_master     ec_tile
set tile_views      $build_dir/ec_tile
set tile_lef        $tile_views/ec_tile.lef
set tile_sdc        $tile_views/ec_tile.abstract.sdc
proc tile_lib {corner} {
    global tile_views
    return $tile_views/ec_tile_$corner.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sizes in um, snapped to sites and rows by the floorplan
set core_margin     0.540
set west_margin     4.0
set channel_width   4.0
set north_channel   10.0
set east_block      40.0
set tile_count      12

set min_layer       M2
set top_layer       M7
set tap_distance    20
set tile_halo_x     0.216
set tile_halo_y     0.270

# North channel registers that drive every tile
set broadcast_cells {u_error_select.err_* u_config_bus.cfg_* u_reset_control.rq1*}
set broadcast_width 30.0

# Registers of the east pins
set east_port_cells {u_tx_bus.tx_word* u_decision.rx_word* u_decision.out_*}
set east_port_width 8.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set east_layer      M4
set clock_layer     M6
set north_layers    {M5 M7}
set clock_port      clk
set reset_port      rst_n

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set link_layer      M5
set link_width      0.120
set link_spacing    0.072
set link_pitch      2.700
set link_offset     0.600
set mesh_width      1.600
set mesh_spacing    1.600
set mesh_pitch      21.600
set mesh_offset     2.000

# Via arrays at the deck's cut spacing, which pdngen's defaults break
set stack_cut_pitch {0.078 0.078}
set mesh_cut_pitch  {0.114 0.114}

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
proc set_mesh_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.55
set setup_margin    10
set scan_enable     scan_en
set scan_in         scan_in
set scan_out        scan_out
# Chains joined through the tiles; the hclk flops make one more
set tile_chains     8
set scan_column     2.16
