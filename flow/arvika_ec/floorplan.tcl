# ============================================================================
# floorplan.tcl : tile row, channels, east block and pins
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_libraries SS
read_lef $tile_lef
read_liberty [tile_lib SS]
read_verilog $netlist
link_design $design
read_constraints $sdc_file
run_hook constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set master [$db findMaster $tile_master]
if {$master eq "NULL"} {
    error "floorplan: no master $tile_master"
}
set tile_width  [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]

# Tiles by their number, found by master rather than by name pattern
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        if {![regexp {(\d+)$} [$inst getName] -> number]} {
            error "floorplan: tile [$inst getName] has no number"
        }
        dict set tiles $number $inst
    }
}
if {[dict size $tiles] != $tile_count} {
    error "floorplan: [dict size $tiles] tiles, expected $tile_count"
}

set west       [snap $west_margin $site_width]
set channel    [snap $channel_width $site_width]
set east       [snap $east_block $site_width]
set north      [snap $north_channel $row_height]
# The pitch is a whole number of origin steps, or every other tile's pins
# fall between the top's M3 tracks and can not be reached.
set pitch      [snap [expr {$tile_width + $channel}] $tile_step_x]
set row_span   [snap $tile_height $row_height]

# Tile origins on the top's tracks of the tile's signal pin layers and on its
# rows, so that every tile pin lies on a track of the top
set row_x0 [expr {[snap [expr {$core_margin + $west}] $tile_step_x]}]
set row_y0 [expr {[snap $core_margin $tile_step_y]}]
set west   [expr {$row_x0 - $core_margin}]
set south  [expr {$row_y0 - $core_margin}]

set core_width  [expr {$west + ($tile_count - 1) * $pitch + [snap $tile_width $site_width] + $east}]
set channel     [expr {$pitch - $tile_width}]
set core_height [expr {$south + $row_span + $north}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: tile %.3f x %.3f um, pitch %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
    $tile_width $tile_height $pitch $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks $top_layer

# Supply mesh layers, on the technology's pitch
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------

# Tile 11 at the west end and tile 0 against the east block, all upright, so
# that every tile's east pins face its east neighbour's west pins.
dict for {number inst} $tiles {
    set x [expr {$row_x0 + ($tile_count - 1 - $number) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
set east_x0 [expr {$row_x0 + ($tile_count - 1) * $pitch + $tile_width}]
puts [format "tiles: %d at pitch %.3f um, channels %.3f um, east block from x %.3f um, north channel from y %.3f um" \
    $tile_count $pitch $channel $east_x0 [expr {$row_y0 + $tile_height}]]

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# Holds the cells whose names match a pattern inside a box, given in um.
proc hold_cells {name box patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set held 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr held
                break
            }
        }
    }
    if {$held == 0} {
        error "floorplan: no cell matches $patterns"
    }
    puts [format "%s: %d cells in %s um" $name $held $box]
}

# The north channel registers that feed all twelve tiles sit at the middle
# of the row, so that the farthest tile is half a row away.
set row_middle [expr {$row_x0 + ($tile_count * $pitch - $channel) / 2}]
set north_y0   [expr {$row_y0 + $tile_height + $tile_halo_y}]
set core_x1    [expr {$core_margin + $core_width}]
set core_y1    [expr {$core_margin + $core_height}]
hold_cells broadcast [list [expr {$row_middle - $broadcast_width / 2}] $north_y0 \
    [expr {$row_middle + $broadcast_width / 2}] $core_y1] $broadcast_cells

# The east pins' registers stay in a strip along the east edge. Other cells
# are kept out of a region, so the strip is only as wide as these need.
hold_cells east_ports [list [expr {$core_x1 - $east_port_width}] $core_margin $core_x1 $core_y1] $east_port_cells

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Where south_rows_cut is set, the rows south of the tiles are kept only
# between them, so that no cell stands under a tile.
if {$south_rows_cut} {
    set spans [lsort -integer -index 0 [lmap {number inst} $tiles {
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    set tile_y0 [[[lindex [dict values $tiles] 0] getBBox] yMin]
    set pieces 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $tile_y0} {
            continue
        }
        set site  [$row getSite]
        set step  [$row getSpacing]
        set start [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span x0 x1
            set count [expr {($x0 - $start) / $step}]
            if {$count > 0} {
                odb::dbRow_create $block [$row getName]_$pieces $site $start [$box yMin] \
                    [$row getOrient] HORIZONTAL $count $step
                incr pieces
            }
            set start [expr {max($start, ($x1 + $step - 1) / $step * $step)}]
        }
        odb::dbRow_destroy $row
    }
    puts "floorplan: rows south of the tiles cut into $pieces pieces"
}

# Rows stop a few sites short of the tiles and one row below them, so that
# no rail of the top lies on a tile's edge.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/arvika_ec/long_nets.tcl

# ----------------------------------------------------------------------------
# East pins
# ----------------------------------------------------------------------------

# Phase p of the samples, symbols and outputs lies at the height of the
# tile's phase p partial sums, phase 0 at the south end.
set east_pins {}
for {set phase 0} {$phase < 25} {incr phase} {
    foreach {bus width} {rx_sample 8 tx_symbol 2 out_sample 8 out_decision 2} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend east_pins "$bus\[[expr {$width * $phase + $bit}]\]"
        }
    }
}
lappend east_pins out_valid $reset_port

set east_span [expr {$tile_height - 2 * $core_margin}]
set count [llength $east_pins]
set index 0
foreach name $east_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    set y [expr {$row_y0 + $core_margin + ($index + 0.5) / $count * $east_span}]
    place_pin -pin_name $name -layer $east_layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# The compute clock enters at the northeast corner, level with the north
# channel, so that its trunk runs straight west along the channel.
place_pin -pin_name $clock_port -layer $clock_layer \
    -location [list $die_width [expr {$row_y0 + $tile_height + $north / 2}]] -force_to_die_boundary

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# The chain inputs that enter the tile chains stand over tile 11, where
# those chains begin. The AHB-Lite pins, the fabric chain and the chain
# outputs stand over the east block.
set west_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^scan_in\[(\d+)\]$} $name -> chain] && $chain < $tile_chains} {
        lappend west_pins $name
    } elseif {[string match h* $name] || [string match scan_* $name]} {
        lappend north_pins $name
    } else {
        error "pins: port $name has no side"
    }
}
set west_x1 [expr {$row_x0 + $tile_width}]
set_io_pin_constraint -pin_names $west_pins -region [format "top:%.3f-%.3f" $row_x0 $west_x1]
set_io_pin_constraint -pin_names $north_pins \
    -region [format "top:%.3f-%.3f" $east_x0 [expr {$die_width - $core_margin}]]
place_pins -hor_layers $east_layer -ver_layers $north_layers

run_hook floorplan
save_stage 1_floorplan
