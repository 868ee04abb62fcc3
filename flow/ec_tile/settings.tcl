# ============================================================================
# settings.tcl : tile flow settings by stage
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set design          $::env(TILE_NAME)
set threads         8
set build_dir       $::env(TILE_BUILD)
set sdc_file        $::env(TILE_SDC)
set netlist         $::env(TILE_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Final cell area over core area, and core height over width. The outline
# is sized from the synthesized cells with scan flops, grown by the share that
# port buffers, hold buffers, the clock tree and timing repair add on the
# routed tile (5,248 um2 against 4,683 um2 in Tile route 4).
set utilization     0.52
set area_growth     1.121
set aspect_ratio    1.5
set core_margin     0.540

set min_layer       M2
set top_layer       M5
set tap_distance    20

# Register file fence: a band across the core between the two arithmetic
# bands, centred at a share of the core height from its south edge. The
# placer keeps every other cell out of the band, so the band is sized to the
# register file at this density.
set fence_name      history
set fence_center    0.46
set fence_density   [expr {$utilization / $area_growth}]
set fence_cells     {u_history.* u_read_* u_window.*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins alternate between these layers, slot by slot.
set edge_layers     {M4 M2}
set edge_clearance  0.540
set edge_pin_length 0.200
set north_layer     M3
set clock_port      clk

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set strap_layer     M5

# The straps are wide because the top feeds each one only where its M8 straps
# cross, 21.6 um apart, and the current runs along the M5 between.
set strap_width     0.216
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    1.200

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.62
set scan_enable     scan_en
set scan_in         scan_in
set scan_out        scan_out
set scan_chains     8
set scan_band       2.16
set setup_margin    0
set port_buffer     BUFx2_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stages time the slow corner alone, as sign-off does, because the port
# budgets count from a register near the mean clock arrival, and with two
# corners loaded that register lies about 20 ps from the slow corner's mean.
# Setup and hold are repaired at SS, and after routing hold is repaired once
# more with both corners loaded, so that fast-corner hold cells stay off
# paths that need their setup slack. The margin covers the few picoseconds
# that hold inside the tile loses in flat timing of the whole block.
set setup_corner    SS
set hold_corner     FF
set hold_margin     6

# Hold repair may use the delay cells, which the platform keeps out of
# synthesis, so that each input bus needs a few cells rather than a chain.
set hold_cells      [lmap drive {1 2 3 4} {string cat HB${drive}xp67_ASAP7_75t_*}]

set clock_layer     M5
set clock_root      BUFx12f_ASAP7_75t_$vt_primary
set clock_buffers   [lmap drive {4 6f 8 12f} {string cat BUFx$drive _ASAP7_75t_$vt_primary}]
set clock_max_skew  30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back for pin access and vias, by layer
set route_adjustment {M2 0.50 M3 0.30 M4 0.20 M5 0.15}
set route_iterations 100
set route_detail_iterations 64

# Sign-off extracts the wires afresh and picks its own reference register,
# which moved port paths by about 3 ps either way, so the routed repair aims
# beyond zero.
set route_setup_margin 4

# The hold repair at both corners keeps the port reference register that was
# chosen when its stage was loaded, before the wires were extracted.
set hold_reference_extracted 0

# ----------------------------------------------------------------------------
# Routed changes
# ----------------------------------------------------------------------------

# Outgoing setup and incoming hold slack that a register must keep to take a
# later clock
set eco_skew_buffer BUFx2_ASAP7_75t_$vt_primary
set eco_skew_room   40
set eco_hold_room   64

# Port registers must stay within 47 ps (5% of the period) of the mean
# arrival, and the added buffer delays a clock by up to 30 ps at SS.
set eco_port_skew   42
set eco_skew_delay  30
set eco_scan_delay  HB2xp67_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells fill the wide gaps and plain fillers the rest. Each flavour has
# its own implant, so each one needs its own cells.
set filler_cells {}
foreach tag $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$tag
    }
}

# ----------------------------------------------------------------------------
# Four-tap derivative
# ----------------------------------------------------------------------------

# The derivative keeps the values in which it differs in a file of its own,
# read last.
if {$design eq "ec_tile_t4"} {
    source $::env(FLOW_DIR)/ec_tile_t4/settings.tcl
}
