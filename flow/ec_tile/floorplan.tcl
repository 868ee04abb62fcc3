# ============================================================================
# floorplan.tcl : tile outline, rows, taps, fence and pins
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

read_libraries SS
read_verilog $netlist
link_design $design
read_constraints $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area as it will be once every flop is a scan flop
proc scan_area {inst} {
    global db dbu scan_plain scan_twin
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp $scan_plain $name]} {
        set master [$db findMaster [regsub $scan_plain $name $scan_twin]]
    }
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    if {[regexp $scan_plain [[$inst getMaster] getName]]} {
        incr flop_count
    }
    set cell_area [expr {$cell_area + [scan_area $inst]}]
}

set core_area   [expr {$cell_area * $area_growth / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set rows        [expr {int(ceil($core_width * $aspect_ratio / $row_height))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: %d flops, cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $flop_count $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks $top_layer
set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Register file fence
# ----------------------------------------------------------------------------

# The fence holds the history and read port registers, found by name, and
# the logic in their fan-in up to the next register or port: the read
# multiplexers, the write decode and the read addresses.
proc fanin_logic {seeds} {
    set found {}
    set queue $seeds
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [dict exists $found $source]} {
                    continue
                }
                dict set found $source 1
                lappend queue $source
            }
        }
    }
    return [dict keys $found]
}

set seeds {}
foreach inst [$block getInsts] {
    foreach pattern $fence_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend seeds $inst
            break
        }
    }
}

set members [concat $seeds [fanin_logic $seeds]]
set fenced [llength $members]
set fenced_area 0.0
foreach inst $members {
    set fenced_area [expr {$fenced_area + [scan_area $inst]}]
}
if {$fenced == 0} {
    error "fence: no cell matches $fence_cells"
}

# Whole rows across the core, enough for the register file at the tile's
# utilization, so that the band and the arithmetic above and below it share
# no row.
set fence_rows  [expr {int(ceil($fenced_area / ($fence_density * $core_width * $row_height)))}]
set fence_row0  [expr {int(round($rows * $fence_center - $fence_rows / 2.0))}]
set fence_lx    [expr {round($core_margin * $dbu)}]
set fence_ux    [expr {round(($core_margin + $core_width) * $dbu)}]
set fence_ly    [expr {round(($core_margin + $fence_row0 * $row_height) * $dbu)}]
set fence_uy    [expr {round(($core_margin + ($fence_row0 + $fence_rows) * $row_height) * $dbu)}]

set region [odb::dbRegion_create $block $fence_name]
odb::dbBox_create $region $fence_lx $fence_ly $fence_ux $fence_uy
set group [odb::dbGroup_create $region $fence_name]
foreach inst $members {
    $group addInst $inst
}
puts [format "fence: rows %d to %d of %d, %d cells, %.1f um2 (%.0f%% of the band)" \
    $fence_row0 [expr {$fence_row0 + $fence_rows - 1}] $rows $fenced $fenced_area \
    [expr {100.0 * $fenced_area / ($core_width * $fence_rows * $row_height)}]]

# ----------------------------------------------------------------------------
# West and east pins
# ----------------------------------------------------------------------------

# The partial sums run in phase order over the whole edge, and the transmit
# word sits at the fence's height on free M4 tracks between them. Each input
# and its output take one height, so a tile's east pins face the next tile's
# west pins.
set sums {}
for {set phase 0} {$phase < 25} {incr phase} {
    foreach bus {psl psx} {
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend sums [list $bus [expr {16 * $phase + $bit}]]
        }
    }
}

# M2 tracks on the rails are left out
set rail_pitch [expr {round($row_height * $dbu)}]
proc free_tracks {layer} {
    global block rail_pitch
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks {}
    foreach track [lsort -integer -unique [$grid getGridY]] {
        if {$layer eq "M2" && $track % $rail_pitch == 0} {
            continue
        }
        lappend tracks $track
    }
    return $tracks
}
foreach layer $edge_layers {
    set tracks($layer) [free_tracks $layer]
}

proc nearest_index {sorted value} {
    set low 0
    set high [expr {[llength $sorted] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $sorted $middle] <= $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set a [lindex $sorted $low]
    set b [lindex $sorted $high]
    expr {abs($a - $value) <= abs($b - $value) ? $low : $high}
}

# Pins are drawn straight into the database, because the pin placer takes
# only one of the seven M2 track patterns and runs out of M2 tracks.
proc edge_pin {name layer side y} {
    global block dbu die_width edge_pin_length
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set depth [expr {round($edge_pin_length * $dbu)}]
    if {$side eq "west"} {
        set x0 0
        set x1 $depth
    } else {
        set x1 [expr {round($die_width * $dbu)}]
        set x0 [expr {$x1 - $depth}]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tech_layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
    $pin setPlacementStatus FIRM
}

proc pin_pair {bus bit layer y} {
    edge_pin "${bus}_in\[$bit\]"  $layer west $y
    edge_pin "${bus}_out\[$bit\]" $layer east $y
}

set edge_low  $edge_clearance
set edge_span [expr {$die_height - 2 * $edge_clearance}]
set count [llength $sums]
set used {}
set index 0
foreach pin $sums {
    set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
    set y [expr {$edge_low + ($index + 0.5) / $count * $edge_span}]
    set track [nearest_index $tracks($layer) [expr {round($y * $dbu)}]]
    if {$layer eq "M4"} {
        dict set used $track 1
    }
    pin_pair {*}$pin $layer [lindex $tracks($layer) $track]
    incr index
}

# The transmit word keeps two free tracks on each side.
set fence_low  [expr {$core_margin + $fence_row0 * $row_height}]
set fence_span [expr {$fence_rows * $row_height}]
for {set bit 0} {$bit < 50} {incr bit} {
    set y [expr {$fence_low + ($bit + 0.5) / 50.0 * $fence_span}]
    set track [nearest_index $tracks(M4) [expr {round($y * $dbu)}]]
    for {set step 0} {$step < 40} {incr step} {
        set candidate [expr {$track + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set clear 1
        for {set near -2} {$near <= 2} {incr near} {
            if {[dict exists $used [expr {$candidate + $near}]]} {
                set clear 0
            }
        }
        if {$clear} {
            break
        }
    }
    if {!$clear} {
        error "pins: no free M4 track for ft_in\[$bit\]"
    }
    dict set used $candidate 1
    pin_pair ft $bit M4 [lindex $tracks(M4) $candidate]
}

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

place_pin -pin_name $clock_port -layer $north_layer \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend north [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers [lindex $edge_layers 0] -ver_layers $north_layer

save_stage 1_floorplan
