# ============================================================================
# grid.tcl : M8 and M9 mesh joined to the tiles' M5 supply pins
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_liberty [tile_lib SS]
load_stage 2_scan_swap
set_mesh_rc

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top rows and mesh
# ----------------------------------------------------------------------------

# Tile row
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
        set tile_y0 [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
        set tile_width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set tile_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
set tile_x [lsort -real $tile_x]

# The link straps take a pitch that divides the tile pitch, with a pair in
# the middle of every channel. On a fixed pitch some channel gets a strap
# at a tile's edge, whose via pads block the tile's M4 pins.
set tile_pitch  [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set link_pitch  [expr {$tile_pitch / round($tile_pitch / $link_pitch)}]
set core_x0     [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_middle [expr {[lindex $tile_x 0] + ($tile_pitch + $tile_width) / 2}]
set link_offset [expr {fmod($pair_middle - $core_x0 - $link_width - $link_spacing / 2, $link_pitch)}]
puts [format "grid: link straps every %.4f um from %.4f um" $link_pitch $link_offset]

# One pair of M8 straps is centred on the tiles' middle height, so that both
# rails cross each tile's M5 straps equally near the point where the drop
# analysis feeds the tile's current. With the pair off centre (VDD 0.5 um,
# VSS 2.7 um from that point) the top dropped 1.97% on VSS and 1.10% on VDD.
set core_y0     [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pair_middle [expr {$tile_y0 + $tile_height / 2}]
set mesh_offset [expr {fmod($pair_middle - $core_y0 - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
if {$mesh_offset < $mesh_width} {
    set mesh_offset [expr {$mesh_offset + $mesh_pitch}]
}
puts [format "grid: M8 pairs every %.3f um from %.3f um" $mesh_pitch $mesh_offset]

# M5 straps link the rails of the channels, the north channel and the east
# block to the mesh. Their pitch is under the channel width, so every channel
# holds a full pair; over the tiles they stop at the tiles' obstructions.
# The M9 straps are the block's supply pins, under the package's bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $link_layer -width $link_width \
    -spacing $link_spacing -pitch $link_pitch -offset $link_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width \
    -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $pin_width \
    -spacing $pin_spacing -pitch $pin_pitch -offset $pin_offset

add_pdn_connect -grid top -layers [list M1 M2]
add_pdn_connect -grid top -layers [list M2 $link_layer]
add_pdn_connect -grid top -layers [list $link_layer M8] -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid top -layers [list M8 M9] -cut_pitch $mesh_cut_pitch

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each crossing of an M8 strap with a tile's M5 supply pin gets a stacked via.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $link_layer M8] -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
