# ============================================================================
# settings.tcl : tile ECO settings and shared procedures
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

# The released routed tile, with its cells as the start of every lock
set eco_start       $::env(ECO_START)
set eco_start_def   [file rootname $eco_start].def

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# The copied cone sits where its registers and leaves pull it. Each round
# moves every new cell to the mean of the cells that share its nets.
set eco_place_rounds 30
set eco_place_density 0.70

# Released nets behind an input port's buffer whose driver has less setup
# slack than this (ps) feed the new cones through a buffer of their own,
# placed at the driver.
set eco_isolate_setup    30
set eco_isolation_buffer BUFx4f_ASAP7_75t_$vt_primary

# Repair aims past zero by the released routed margin. Aims of 20, 25 and
# 35 ps were tried on the routed change and left less sign-off slack on the
# new increment paths, since the repair then buffered the nets that they
# share with the products.
set eco_setup_margin $route_setup_margin
set eco_hold_margin  $hold_margin

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Routed nets whose driver has less slack than this in the released tile
# are never routed anew (ps).
set eco_protect_setup 40
set eco_protect_hold  15

# Nets with less setup slack than this keep new wires one spacing further
# away on the upper layers (ps).
set eco_tight_setup   10

# Output ports of the tile whose paths at the top of the release have less
# setup slack than this (ps) keep new wires one spacing further away too.
# The release's top margin is 53.2 ps and the change cost 8.8 ps on its
# worst port, so ports from 70 ps up keep the margin whatever lies beside.
set eco_top_output_setup 70

# Distance from a new cell's pin, and from a pin that an earlier try left
# without access, within which a routed wire is taken up again (dbu)
set keep_out_layers {M3 M4 M5}
set pin_reach       36
set blocked_reach   72

# ----------------------------------------------------------------------------
# Cells of the start
# ----------------------------------------------------------------------------

# Names of the placed cells of the released tile, or of another DEF,
# fillers left out
proc eco_start_cells {{def ""}} {
    global eco_start_def
    if {$def eq ""} {
        set def $eco_start_def
    }
    set names [dict create]
    set source [open $def r]
    set inside 0
    while {[gets $source line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            if {![string match FILLER_* $name]} {
                dict set names [string map {\\ {}} $name] 1
            }
        }
    }
    close $source
    if {[dict size $names] == 0} {
        error "eco: no cells read from $def"
    }
    return $names
}

# Every cell of the start is locked, so that only new and repair cells move.
# Returns the statuses to restore.
proc eco_lock_start {start} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start [string map {\\ {}} $name]]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc eco_unlock {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Pins of every routed net, with their cells' masters and places, so that
# a net that repair changed, or whose cell the legalizer moved, can be found
# afterwards.
proc eco_routed_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# A routed net whose pins, cells or places differ from the snapshot loses
# its wire, so that the route stage takes it as changed.
proc eco_unroute_changed {before} {
    set count 0
    set block [ord::get_db_block]
    dict for {name terms} $before {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set now {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend now "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]"
        }
        if {[lsort $now] ne $terms && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Routed nets and cells of the start are held: repair sizes and buffers only
# what the change made.
proc eco_hold_start {start value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [string map {\\ {}} [$inst getName]]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            $net setDoNotTouch $value
        }
    }
}
