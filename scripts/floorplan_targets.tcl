# ============================================================================
# floorplan_targets.tcl : utilization, channels, register file and SLVT
# ============================================================================

# Seen to fail on the placed levels with the channel, SLVT and register file
# limits cut in scratch runs:
#   make floorplan-targets-top CHANNEL_LIMIT=4 SLVT_LIMIT=0.005
#   make floorplan-targets-tile REGISTER_FILE_LIMIT=0.2

source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(CHECK_DB)

set level  $::env(CHECK_LEVEL)
set tile   $::env(TILE_NAME)
set name   "floorplan_targets $level"
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set failures {}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Taps, fill, decap and end caps hold no logic and are left out of every count.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    if {![logic_cell $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL $name: no cells in $::env(CHECK_DB)"
    exit 1
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "slvt %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $slvt_share}] \
    [expr {100 * $::env(SLVT_LIMIT)}]]
if {$slvt_share > $::env(SLVT_LIMIT)} {
    lappend failures [format "SLVT share %.1f%%" [expr {100 * $slvt_share}]]
}

# ----------------------------------------------------------------------------
# Tile: utilization and register file region
# ----------------------------------------------------------------------------

if {$level eq $tile} {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[logic_cell $inst]} {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set utilization [expr {$cell_area / $core_area}]
    set target      $::env(TILE_UTILIZATION)
    set tolerance   $::env(TILE_UTILIZATION_TOLERANCE)
    puts [format "utilization %.1f%% of %.0f um2 (target %.0f%%, tolerance %.1f points)" \
        [expr {100 * $utilization}] $core_area [expr {100 * $target}] [expr {100 * $tolerance}]]
    if {abs($utilization - $target) > $tolerance} {
        lappend failures [format "utilization %.1f%%" [expr {100 * $utilization}]]
    }

    # The register file is the history and its read ports, found by name.
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $::env(REGISTER_FILE_CELLS) [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        puts "FAIL $name: no register file cells match $::env(REGISTER_FILE_CELLS)"
        exit 1
    }
    set x0 [$core xMax]
    set y0 [$core yMax]
    set x1 [$core xMin]
    set y1 [$core yMin]
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set share [expr {double($x1 - $x0) * ($y1 - $y0) / (double([$core dx]) * [$core dy])}]
    puts [format "register file %d cells in %.1f x %.1f um, %.1f%% of the core (limit %.0f%%)" \
        [llength $members] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
        [expr {100 * $share}] [expr {100 * $::env(REGISTER_FILE_LIMIT)}]]
    if {$share > $::env(REGISTER_FILE_LIMIT)} {
        lappend failures [format "register file box %.1f%% of the core" [expr {100 * $share}]]
    }

    # One region, one box, every register file cell inside it
    set regions [$block getRegions]
    set boxes [concat {*}[lmap region $regions {$region getBoundaries}]]
    if {[llength $regions] != 1 || [llength $boxes] != 1} {
        lappend failures "[llength $regions] regions of [llength $boxes] boxes, one of one expected"
    } else {
        set fence [lindex $boxes 0]
        set outside 0
        foreach inst $members {
            set box [$inst getBBox]
            if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
                [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
                incr outside
            }
        }
        puts [format "register file region %.1f x %.1f um, %d register file cells outside it" \
            [microns [$fence getDX]] [microns [$fence getDY]] $outside]
        if {$outside > 0} {
            lappend failures "$outside register file cells outside the region"
        }
    }
}

# ----------------------------------------------------------------------------
# Top: channels between the tiles
# ----------------------------------------------------------------------------

if {$level eq "arvika_ec"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
        }
    }
    if {[llength $tiles] != 12} {
        puts "FAIL $name: [llength $tiles] tiles, 12 expected"
        exit 1
    }
    set tiles [lsort -integer -index 0 $tiles]
    set widths {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        if {[lindex $west 2] != [lindex $east 2]} {
            lappend failures "[lindex $west 3] and [lindex $east 3] are not in one row"
        }
        lappend widths [microns [expr {[lindex $east 0] - [lindex $west 1]}]]
    }
    set narrow [tcl::mathfunc::min {*}$widths]
    set wide   [tcl::mathfunc::max {*}$widths]
    puts [format "channels %d, %.2f to %.2f um (limit %.1f)" [llength $widths] $narrow $wide $::env(CHANNEL_LIMIT)]
    if {$wide > $::env(CHANNEL_LIMIT) || $narrow < 0} {
        lappend failures [format "channels %.2f to %.2f um" $narrow $wide]
    }
}

if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]"
    exit 1
}
puts "PASS $name"
