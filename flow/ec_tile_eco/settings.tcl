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

# Placement can keep free sites beside each new cell of six or more
# inputs. A trial form of the change needed two, where the router left
# spacing faults at the pins of a new OA331 gate that read one net on two
# pins, below released cells and held wires; the released form routes
# without them, and they spread its cone. The cells that the routed repair
# adds or sizes keep one free site beside them when they are legalized, as
# in trials without it such cells moved a row and left pins under held
# wires without access.
set eco_complex_inputs  6
set eco_complex_padding 0
set eco_repair_padding  1

# Released nets behind an input port's buffer whose driver has less setup
# slack than this (ps) feed the new cones through a buffer of their own,
# placed at the driver.
set eco_isolate_setup    30
set eco_isolation_buffer BUFx4f_ASAP7_75t_$vt_primary

# A released net that a register drives, whose released loads all stay and
# have less setup slack than this at their pins (ps), feeds the new cones
# through a buffer too, and that buffer also takes over the released loads
# whose slack exceeds the net's least by eco_isolate_move_gap or more, so
# that the register drives no more than in the release and its critical
# load sees less. The power estimates are such registers: their update runs
# through a ripple of weak full adders whose every stage slows with the slew
# at the register, and three new pins on the register alone cost 11 ps there
# at the placement estimate of a trial. The error register is another: the
# new cones read its bits beside the released error multiples, whose paths
# into the products lost 50 ps flat to the load in the second layout. The
# limit is 150 ps since a register output at 128 ps in the tile was at
# 85 ps in the flat timing of a trial. The buffer is the smallest that
# drives the new pins within their slack, since the tile's utilization
# leaves little room (specification, section 11.4).
set eco_isolate_register_setup   150
set eco_isolate_move_gap         40
set eco_register_isolation_buffer BUFx2_ASAP7_75t_$vt_primary

# Setup repair of the change is aimed at the cone's own paths alone (see
# eco_focus_setup): at placement by the released routed margin, and on the
# routed change 20 ps past zero, since the flat timing, with the kit's via
# resistance, comes out below the router's extraction on the U stage.
# After each such repair the new cells give back the slack above that aim
# in smaller cells, without new logic, so that the tile's utilization stays
# within its bound; aims of 30 ps or more, or a repair without that
# recovery, left the tile above it in the trials.
set eco_setup_margin       $route_setup_margin
set eco_place_setup_margin 4
set eco_route_setup_margin 20
set eco_hold_margin        $hold_margin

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
                set place ""
                regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y
                if {[info exists x]} {
                    set place [list $x $y]
                    unset x y
                }
                dict set names [string map {\\ {}} $name] [list $master $place]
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

# ----------------------------------------------------------------------------
# Repair aimed at the change
# ----------------------------------------------------------------------------

# Ends of the paths that the change made: the changed and the new registers'
# data pins
proc eco_cone_ends {} {
    return [get_pins -hierarchical {u_adapt.accumulators*/D u_adapt.increments*/D}]
}

# Setup repair of the change sees only the paths to the cone's registers.
# Every other end is released and held: its cells and wires cannot change,
# and its misses at the placement estimate (scan_out[2] at -16.9 ps) made
# the repair stop early and take its steps back. The released ends are
# taken out of setup timing for the repair alone; the exception is removed
# again in the same session, before any timing is reported or saved, and no
# constraint file holds it. Since the repair then no longer sees the
# released paths, every net that still feeds a released cell's timed input
# is held too, whether or not the change took its wire up, so that no
# buffer or move of the repair can slow a released path. Returns what to
# restore.
proc eco_focus_setup {start} {
    set cone [dict create]
    foreach pin [eco_cone_ends] {
        dict set cone [get_full_name $pin] 1
    }
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $cone [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    set ends [concat $ends [all_outputs]]
    set_false_path -setup -to $ends -comment "repair of the change only; removed after the repair"
    set nets {}
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set released 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}
                && [dict exists $start [string map {\\ {}} [[$iterm getInst] getName]]]} {
                set released 1
                break
            }
        }
        if {!$released} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend nets $net
        }
        # A new cell that such a net feeds keeps its size, so that its input
        # load on the released path stays as placed.
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend cells $inst
            }
        }
    }
    return [list $ends $nets $cells]
}

proc eco_unfocus_setup {held} {
    lassign $held ends nets cells
    unset_path_exceptions -setup -to $ends
    foreach net $nets {
        $net setDoNotTouch 0
    }
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Released ends below the hold margin
# ----------------------------------------------------------------------------

# The change's wires run beside the clock tree's leaf nets, and its new
# flip-flops load the leaves. In a trial of the smaller increment this slowed
# the gated leaf of a history entry by 1.0 ps and moved a scan launch 0.3 ps
# earlier, so released hold paths fell below the release's bar: port paths
# of ft_in[11] and ft_in[24] (+4.35 and +4.63 ps at sign-off) and a scan
# path (+5.0 ps flat). A stage after the change's route therefore gives a
# released end whose hold slack at the fast corner is below the hold margin
# a delay cell in front of it, as a hold ECO of the routed tile would, and
# routes only the nets that this splits. Port ends get a guard on top: their
# budget refers to the register nearest the mean clock arrival, which this
# session picks over both corners and sign-off at the fast corner alone. In
# that trial this stage saw the port ends 1.9 to 4.2 ps above sign-off's
# timer, and most of them (those of ft_in[11]) 3.3 to 4.2 ps above, so the
# guard of 3 ps takes every port end seen below 9 ps (ps).
set eco_release_hold_margin $hold_margin
set eco_port_hold_guard     3

# Released data pins with less hold slack than their limit, as a dict of
# limit and pins (database terminals): eco_release_hold_margin, plus
# eco_port_hold_guard for ends fed from an input port.
proc eco_released_hold_ends {start} {
    global eco_release_hold_margin eco_port_hold_guard
    set port_limit [expr {$eco_release_hold_margin + $eco_port_hold_guard}]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_limit] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $end]
        if {![dict exists $start [string map {\\ {}} [[$iterm getInst] getName]]]} {
            continue
        }
        set limit $eco_release_hold_margin
        if {[[get_property $path startpoint] is_top_level_port]} {
            set limit $port_limit
        }
        set slack [get_property $path slack]
        if {$slack < $limit} {
            dict lappend ends $limit $iterm
            puts [format "eco: released end %s at %.2f ps, limit %.1f ps" [get_full_name $end] $slack $limit]
        }
    }
    return $ends
}

# Hold repair of the listed released ends alone, to the given margin: every
# other net and cell is held for the repair, and restored after it. The ends'
# cells are freed so that their pins can move to the delay cell; they stay
# locked in place.
proc eco_repair_released_hold {ends margin} {
    set block [ord::get_db_block]
    set free_nets [dict create]
    set free_cells [dict create]
    foreach iterm $ends {
        dict set free_nets [[$iterm getNet] getName] 1
        dict set free_cells [[$iterm getInst] getName] 1
    }
    set held_nets {}
    set freed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set free [dict exists $free_nets [$net getName]]
        if {$free && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed_nets $net
        } elseif {!$free && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set held_cells {}
    set freed_cells {}
    foreach inst [$block getInsts] {
        set free [dict exists $free_cells [$inst getName]]
        if {$free && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend freed_cells $inst
        } elseif {!$free && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    repair_timing -hold -hold_margin $margin
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach net $freed_nets {
        $net setDoNotTouch 1
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach inst $freed_cells {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Room beside complex cells
# ----------------------------------------------------------------------------

# Every new cell of eco_complex_inputs or more inputs keeps eco_complex_padding
# free sites on either side whenever the change's cells are legalized, after
# the repair too, where a buffer that the repair set beside such a gate left
# its pins without access in three tries of the route.
proc eco_pad_complex {start} {
    global eco_complex_inputs eco_complex_padding
    set complex {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [string map {\\ {}} [$inst getName]]] || [$inst getPlacementStatus] eq "LOCKED"} {
            continue
        }
        set inputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs >= $eco_complex_inputs} {
            lappend complex [$inst getName]
        }
    }
    puts "eco: [llength $complex] new cells of $eco_complex_inputs or more inputs padded by $eco_complex_padding sites"
    if {[llength $complex] > 0} {
        set_placement_padding -instances [get_cells $complex] -left $eco_complex_padding -right $eco_complex_padding
    }
}
