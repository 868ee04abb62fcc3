# ============================================================================
# cone.tcl : changed cones copied into the routed tile
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
foreach lib [corner_libs $setup_corner] {
    read_liberty $lib
}
read_db $eco_start
set db    [ord::get_db]
set block [ord::get_db_block]

# Nets near their limits in the released tile keep their wires whatever
# the route of the change needs, because a neighbour that is routed anew
# can come out longer.
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef [file rootname $eco_start].spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set protected [open $build_dir/13_eco_cone.protected w]
set tight [open $build_dir/13_eco_cone.tight w]
set count 0
set released_setup [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
            set setup [get_property $pin slack_max]
            set hold  [get_property $pin slack_min]
            if {$setup ne ""} {
                dict set released_setup [$net getName] $setup
            }
            if {($setup ne "" && $setup < $eco_protect_setup) || ($hold ne "" && $hold < $eco_protect_hold)} {
                puts $protected [$net getName]
                incr count
            }
            if {$setup ne "" && $setup < $eco_tight_setup} {
                puts $tight [$net getName]
            }
            break
        }
    }
}

# The output ports whose paths at the top of the release have little slack
# keep new wires apart from their nets, ahead of the port buffer and behind
# it, since coupling there slows the top's path and not the tile's.
set source [open $::env(ECO_TOP_OUTPUTS) r]
set top_outputs 0
foreach line [split [string trim [read $source]] "\n"] {
    if {[scan $line "%s %f" name slack] != 2} {
        error "eco: cannot read '$line' of the top's output slacks"
    }
    if {$slack >= $eco_top_output_setup} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name for the top's output slacks"
    }
    set net [$bterm getNet]
    puts $tight [$net getName]
    puts $protected [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inputs {}
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        # The port buffer's input net; a register that drives its port
        # directly has no such net.
        if {[llength $inputs] == 1} {
            puts $tight [[lindex $inputs 0] getName]
            puts $protected [[lindex $inputs 0] getName]
        }
    }
    incr top_outputs
}
close $source
close $protected
close $tight
puts "eco: $count nets within the protected slack"
puts "eco: the nets of $top_outputs output ports keep a wider spacing"

source $::env(ECO_EDITS)

# Released nets that a register drives and the new cones read: the least
# setup slack over the released pins that they keep, taken before the edit.
# The cones' own registers and the removed cells do not count, so a net
# whose released loads all go with the old cone is not listed.
set removed_names [dict create]
foreach name $eco_removed {
    dict set removed_names $name 1
}
set kept_setup [dict create]
set slow_loads [dict create]
foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    if {$kind ne "old" || [dict exists $kept_setup $net_name]} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set least ""
    set shared 0
    set timed {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $removed_names [string map {\\ {}} $name]]} {
            set shared 1
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set slack [get_property [get_pins "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < 1e20 && ($least eq "" || $slack < $least)} {
            set least $slack
        }
        if {$slack ne ""} {
            lappend timed [list $name [[$iterm getMTerm] getName] $slack]
        }
    }
    if {$least ne "" && !$shared} {
        dict set kept_setup $net_name $least
        foreach load $timed {
            lassign $load name mterm_name slack
            if {$slack >= $least + $eco_isolate_move_gap} {
                dict lappend slow_loads $net_name [list $name $mterm_name]
            }
        }
    }
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Every net that gains or loses a pin is routed anew.
set changed [dict create]

# ----------------------------------------------------------------------------
# Old cone
# ----------------------------------------------------------------------------

set freed_area 0
set freed_x 0
set freed_y 0
foreach name $eco_removed {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
    lassign [$inst getLocation] x y
    set freed_x [expr {$freed_x + $x}]
    set freed_y [expr {$freed_y + $y}]
    odb::dbInst_destroy $inst
}
set count [llength $eco_removed]
set center [list [expr {$freed_x / $count}] [expr {$freed_y / $count}]]
puts "eco: $count cells of the old cones removed"

# ----------------------------------------------------------------------------
# New cone
# ----------------------------------------------------------------------------

foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

# New registers become scan flops, as every flop of the tile is. Their
# names take escaped brackets, as the database keeps those of every other
# register, so that the DEF, the netlist and the parasitics name them alike.
foreach register $eco_registers {
    lassign $register name master_name
    set name [string map {[ \\[ ] \\]} $name]
    set twin [regsub $scan_plain $master_name $scan_twin]
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "eco: no scan twin $twin of $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set before [$iterm getNet]
    if {$before ne "NULL"} {
        dict set changed [$before getName] 1
        $iterm disconnect
    }
    set net [eco_net $net_name]
    $iterm connect $net
    if {$kind eq "old"} {
        dict set changed $net_name 1
    }
}
puts "eco: [llength $new_cells] cells added, [llength $eco_connections] pins connected"

# ----------------------------------------------------------------------------
# Released nets near their limits
# ----------------------------------------------------------------------------

# A released net that the new cones read takes their pins as extra load,
# and the wire out to where they sit, which slows its released paths. A net
# that an input port's buffer drives, with less setup slack than the
# isolation limit in the released tile, feeds the new pins through a buffer
# of its own instead, which stands at the port buffer, so that the net gains
# one pin and a short wire. In a trial without it, the new pins on the
# buffered net of tile_id[3] left that port's path at +3.1 ps, the tile's
# worst; through the buffer it came out at +5.4 ps. A net that a register
# drives is read through a buffer at the register when its kept released
# loads have less slack than the register limit (settings.tcl), and that
# buffer also takes over the released loads with more slack than the move
# limit.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set leaf_nets [dict create]
foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    if {$kind eq "old"} {
        dict set leaf_nets $net_name 1
    }
}
set isolation_master [$db findMaster $eco_isolation_buffer]
if {$isolation_master eq "NULL"} {
    error "eco: no master $eco_isolation_buffer"
}
set register_isolation_master [$db findMaster $eco_register_isolation_buffer]
if {$register_isolation_master eq "NULL"} {
    error "eco: no master $eco_register_isolation_buffer"
}
set isolation_cells {}
foreach net_name [lsort [dict keys $leaf_nets]] {
    if {![dict exists $released_setup $net_name]} {
        continue
    }
    set net [eco_net $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    set from_port 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            set from_port 1
        }
    }
    if {$from_port} {
        if {[dict get $released_setup $net_name] >= $eco_isolate_setup} {
            continue
        }
        set master $isolation_master
    } else {
        if {![dict exists $kept_setup $net_name]
            || [dict get $kept_setup $net_name] >= $eco_isolate_register_setup
            || ![[$driver getMaster] isSequential]} {
            continue
        }
        set master $register_isolation_master
        if {[dict exists $slow_loads $net_name]} {
            foreach load [dict get $slow_loads $net_name] {
                lassign $load inst_name mterm_name
                lappend loads [[eco_inst $inst_name] findITerm $mterm_name]
            }
        }
    }
    set index [llength $isolation_cells]
    set buffer [odb::dbInst_create $block $master eco_isolation_$index]
    set out [odb::dbNet_create $block eco_isolation_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set changed [$out getName] 1
    lappend isolation_cells $buffer
}
puts "eco: [llength $isolation_cells] released nets read through a buffer (port nets under $eco_isolate_setup ps, register nets under $eco_isolate_register_setup ps)"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the removed cells and then moves to
# the mean place of its nets' other pins, the placed cells holding still.
foreach inst $new_cells {
    $inst setLocation {*}$center
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [[$other getInst] getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of each new register
# ----------------------------------------------------------------------------

# A new register takes the clock leaf and scan enable of the nearest routed
# register of its clock, and enters the chain just ahead of it, so the chain
# grows by one flop and keeps its order.
foreach register $eco_registers {
    lassign $register name master_name peers
    set inst [eco_inst $name]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e18
    foreach peer_name $peers {
        set peer [eco_inst $peer_name]
        lassign [$peer getLocation] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $peer
        }
    }
    foreach pin {CLK SE SI} {
        set net [[$nearest findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco: [$nearest getName] has no net on $pin"
        }
        [$inst findITerm $pin] connect $net
        dict set changed [$net getName] 1
    }
    set scan_in [$nearest findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    puts "eco: $name clocked from [[[$inst findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set unrouted 0
set dropped 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco: $unrouted routed nets changed, $dropped nets removed"

save_stage 13_eco_cone
