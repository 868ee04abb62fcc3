# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed tile
# ============================================================================

# Run by the router on a placed database with the flow's settings
# (make tile-check-floorplan, with CHECK_DB naming the database).
# It was seen to fail on a scratch copy of the database with psl_in[17] moved
# to the north edge on M3, and on a copy of the settings at 0.60 utilization.

source $::env(FLOW_DIR)/ec_tile/settings.tcl

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults 0

proc fault {text} {
    global faults
    puts "fault: $text"
    incr faults
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Targets from the specification
# ----------------------------------------------------------------------------

set limits [read [open $::env(CHECK_LIMITS)]]
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer]} {
    error "check: no top_layer in $::env(CHECK_LIMITS)"
}
set target_utilization 0.52
set target_aspect      1.5
set fence_limit        0.50

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$cell_area / $core_area}]
set placed_target [expr {$target_utilization / $area_growth}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "utilization %.3f (setting %.2f, target %.2f, %.3f before the layout's own cells), aspect %.3f" \
    $placed_utilization $utilization $target_utilization $placed_target $aspect]
if {$utilization != $target_utilization} {
    fault "utilization setting $utilization is not the target $target_utilization"
}

# The placed tile holds the synthesized cells and the placer's first repairs,
# but not yet the port, hold, clock and later repair cells, so it must lie
# between the synthesized share of the core and the final target.
if {$placed_utilization < $placed_target - 0.01 || $placed_utilization > $target_utilization} {
    fault [format "utilization %.3f is outside %.3f to %.2f" $placed_utilization \
        [expr {$placed_target - 0.01}] $target_utilization]
}
if {abs($aspect - $target_aspect) > 0.01} {
    fault [format "aspect %.3f is not %.1f" $aspect $target_aspect]
}

# ----------------------------------------------------------------------------
# Register file fence
# ----------------------------------------------------------------------------

set regions [$block getRegions]
if {[llength $regions] != 1} {
    fault "[llength $regions] regions, one expected"
} else {
    set region [lindex $regions 0]
    set box [lindex [$region getBoundaries] 0]
    set share [expr {double([$box getDX]) * [$box getDY] / ([$core dx] * double([$core dy]))}]
    set middle [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy]}]
    puts [format "fence %.1f%% of the core, centred at %.2f of its height" [expr {100 * $share}] $middle]
    if {$share > $fence_limit} {
        fault [format "fence takes %.1f%% of the core" [expr {100 * $share}]]
    }
    if {$middle < 0.3 || $middle > 0.7} {
        fault "fence is not in the middle band"
    }
    set outside 0
    set members 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [$inst getLocation] x y
            set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
            set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                incr outside
            }
        }
    }
    puts "fence holds $members cells"
    if {$members == 0 || $outside > 0} {
        fault "$outside of $members fence cells lie outside the fence"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fault "port $name has no pin"
        return {}
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

proc pin_side {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y1 >= [$die yMax]} { return north }
    if {$y0 <= [$die yMin]} { return south }
    return inside
}

# Inputs west, outputs east, each pair at one height, sums in phase order
set last_top -1
for {set phase 0} {$phase < 25} {incr phase} {
    set low  1e12
    set high -1
    foreach bus {psl psx} {
        for {set bit [expr {16 * $phase}]} {$bit < 16 * $phase + 16} {incr bit} {
            set west [pin_box "${bus}_in\[$bit\]"]
            set east [pin_box "${bus}_out\[$bit\]"]
            if {$west eq "" || $east eq ""} {
                continue
            }
            if {[pin_side $west] ne "west" || [pin_side $east] ne "east"} {
                fault "${bus}_in/out\[$bit\] on [pin_side $west] and [pin_side $east]"
            }
            if {[lindex $west 1] != [lindex $east 1]} {
                fault "${bus}_in\[$bit\] and ${bus}_out\[$bit\] at different heights"
            }
            if {[lindex $west 4] ni $edge_layers} {
                fault "${bus}_in\[$bit\] on [lindex $west 4]"
            }
            set low  [expr {min($low, [lindex $west 1])}]
            set high [expr {max($high, [lindex $west 3])}]
        }
    }
    if {$low <= $last_top} {
        fault "phase $phase sums are not above phase [expr {$phase - 1}]"
    }
    set last_top $high
}

if {[llength $regions] == 1} {
    for {set bit 0} {$bit < 50} {incr bit} {
        foreach {port side} [list "ft_in\[$bit\]" west "ft_out\[$bit\]" east] {
            set pin [pin_box $port]
            if {$pin eq ""} {
                continue
            }
            if {[pin_side $pin] ne $side || [lindex $pin 1] < [$box yMin] || [lindex $pin 3] > [$box yMax]} {
                fault "$port is not on the $side edge at the fence"
            }
        }
    }
}

# Everything else on the north edge, the clock in its middle
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(ft|psl|psx)_(in|out)\[} $name]} {
        continue
    }
    set pin [pin_box $name]
    if {$pin ne "" && [pin_side $pin] ne "north"} {
        fault "$name is not on the north edge"
    }
}
set clock [pin_box $clock_port]
if {$clock ne ""} {
    set centre [expr {([lindex $clock 0] + [lindex $clock 2]) / 2.0}]
    if {abs($centre - ([$die xMin] + [$die xMax]) / 2.0) > $dbu} {
        fault "$clock_port is not in the middle of the north edge"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ne "R0"} {
            fault "macro [$inst getName] is [$inst getOrient], not R0"
        }
    }
}
puts "macros $macros"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$top_layer ne $limit_layer} {
    fault "top layer setting $top_layer is not the limit $limit_layer"
}
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] above $limit_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply wire of [$net getName] above $limit_layer"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return {}
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_twin_master [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}

# Each chain is walked back from its scan output through buffers and flops.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "$scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fault "no port $port"
        continue
    }
    set length 0
    set net [$bterm getNet]
    set source {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set source $other
        }
    }
    while {$source ne ""} {
        if {[lindex $source 0] eq "port"} {
            if {[lindex $source 1] ne "$scan_in\[$chain\]"} {
                fault "chain $chain starts at [lindex $source 1]"
            }
            break
        }
        set inst [$source getInst]
        set name [$inst getName]
        if {[dict exists $flops $name]} {
            if {[dict get $flops $name]} {
                fault "$name is on two chains"
                break
            }
            dict set flops $name 1
            incr length
            set source [driver_of [$inst findITerm SI]]
        } elseif {[[$inst getMaster] isCore] && [llength [$inst getITerms]] <= 4} {
            set input {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set source [driver_of $input]
        } else {
            fault "chain $chain passes $name ([[$inst getMaster] getName])"
            break
        }
    }
    if {$source eq ""} {
        fault "chain $chain is open"
    }
    lappend lengths $length
}
set unstitched [llength [lsearch -all [dict values $flops] 0]]
puts "chains [join $lengths {, }], $unstitched scan flops off the chains"
if {$unstitched > 0} {
    fault "$unstitched scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chains differ by more than one flop"
}

# Plain flops left over would leave the chains short
foreach inst [$block getInsts] {
    if {[regexp $scan_plain [[$inst getMaster] getName]]} {
        fault "[$inst getName] is no scan flop"
    }
}

if {$faults > 0} {
    error "check_floorplan: $faults faults"
}
puts "check_floorplan: pass"
