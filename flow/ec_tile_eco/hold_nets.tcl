# ============================================================================
# hold_nets.tcl : changed nets routed with every other wire held
# ============================================================================

# The router moves routed neighbours, clock wires among them, to make way
# for new ones, whatever their wire type. In this scratch session every
# routed net therefore becomes special wiring with the exact shapes of its
# wires, so that only the unrouted nets are routed. Their wires are then
# spliced into the stage's DEF, and nothing else is taken from here.

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set_thread_count $threads

set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open] == 0} {
    puts "hold: no net to route"
    write_def $::env(ECO_ROUTE_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Routed nets to special wiring
# ----------------------------------------------------------------------------

# A held wire over a pin of a new cell would shut that pin in, so a net
# with such a wire is routed anew too, unless it is a clock net or was near
# its timing limits in the released tile. Pins that an earlier try of this
# stage left without access are listed, and nets near them go as well.
# New means new, sized or moved since the route before, so a later route
# does not take up the neighbours of the cells that the first one wired
# already and stand as they stood.
set start [eco_start_cells $::env(ECO_ROUTED_BEFORE)]
set protected [dict create]
set source [open $::env(ECO_PROTECTED) r]
foreach name [split [string trim [read $source]] "\n"] {
    dict set protected $name 1
}
close $source

# Nets at fault in a marker that an earlier try left are routed anew too,
# unless they are clock nets.
set faulty [dict create]
if {[file exists $::env(ECO_BLOCKED_NETS)]} {
    set source [open $::env(ECO_BLOCKED_NETS) r]
    foreach name [split [string trim [read $source]] "\n"] {
        dict set faulty $name 1
    }
    close $source
}

set blocked {}
if {[file exists $::env(ECO_BLOCKED_PINS)]} {
    set source [open $::env(ECO_BLOCKED_PINS) r]
    set blocked [split [string trim [read $source]] "\n"]
    close $source
}

set bucket 1000
set pin_boxes [dict create]
proc add_pin_box {iterm reach} {
    global pin_boxes bucket
    set box [$iterm getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        dict lappend pin_boxes $row [list $x1 $y1 $x2 $y2]
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $start $name]
        && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            add_pin_box $iterm $pin_reach
        }
    }
}
foreach name $blocked {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "hold: no pin $name"
    }
    add_pin_box $iterm $blocked_reach
}

proc covers_pin {box} {
    global pin_boxes bucket
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        if {![dict exists $pin_boxes $row]} {
            continue
        }
        foreach pin [dict get $pin_boxes $row] {
            lassign $pin px1 py1 px2 py2
            if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                return 1
            }
        }
    }
    return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set near_layers {M1 M2 V1}
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    if {[dict exists $faulty [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr released
        continue
    }
    if {[dict exists $protected [$net getName]]} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$layer in $near_layers && [covers_pin [$shape getBox]]} {
            odb::dbWire_destroy [$net getWire]
            incr released
            break
        }
    }
}
puts "hold: $released routed nets near pins of new cells are routed anew, [llength $blocked] pins listed from earlier tries"

# Branch nets of the clock tree drive only clock buffers.
set spaced_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set branch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
            set branch 0
            break
        }
    }
    if {$branch} {
        dict set spaced_nets [$net getName] 1
    }
}
set source [open $::env(ECO_TIGHT) r]
foreach name [split [string trim [read $source]] "\n"] {
    dict set spaced_nets $name 1
}
close $source
puts "hold: [dict size $spaced_nets] clock branches and tight nets keep a wider spacing"

set held 0
set boxes 0
set keep_outs {}
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set sbox [odb::dbSBox_create $swire $via $x $y NONE]
            set drawn [$sbox getBox]
            if {[$drawn xMin] != [$box xMin] || [$drawn yMin] != [$box yMin]
                || [$drawn xMax] != [$box xMax] || [$drawn yMax] != [$box yMax]} {
                error "hold: via of [$net getName] at $x $y is not centred on its shape"
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held

    # Special wiring carries no spacing rule of its own, so the double
    # spacing of the clock trunk is kept by a blockage around each of its
    # wires, as wide as the spacing that the rule adds. The tree's other
    # branches above the leaves, and the nets with the least slack in the
    # released tile, get one default spacing more in the same way, because
    # a new wire beside them adds coupling that their slack cannot take.
    set rule [$net getNonDefaultRule]
    set spaced [expr {$rule ne "NULL" || [dict exists $spaced_nets [$net getName]]}]
    if {!$spaced} {
        continue
    }
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            continue
        }
        set layer [$sbox getTechLayer]
        set extra [$layer getSpacing]
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            }
        } elseif {[$layer getName] ni $keep_out_layers} {
            set extra 0
        }
        if {$extra > 0} {
            lappend keep_outs [odb::dbObstruction_create $block $layer \
                [expr {[$sbox xMin] - $extra}] [expr {[$sbox yMin] - $extra}] \
                [expr {[$sbox xMax] + $extra}] [expr {[$sbox yMax] + $extra}]]
        }
    }
}
puts "hold: [llength $keep_outs] blockages keep the wider spacing"
puts "hold: $held nets held as $boxes special shapes, [llength $open] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
dict for {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $route_iterations -verbose
detailed_route -output_drc $::env(ECO_ROUTE_OUT).drc -bottom_routing_layer $min_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_detail_iterations -verbose 1

# The blockages go before the check, since older wires of other nets may
# lie inside them.
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}
set ::route_markers_file $::env(ECO_ROUTE_OUT).markers
if {![run_hook eco/route_markers]} {
    error "hold: no report of the rule markers for this router"
}
if {![run_hook route_check]} {
    error "hold: no check of the routed wires for this router"
}

set unrouted 0
foreach name $open {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "hold: $unrouted nets left without wires"
}
write_def $::env(ECO_ROUTE_OUT)
