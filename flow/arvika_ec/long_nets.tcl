# ============================================================================
# long_nets.tcl : repeater chains of the broadcast and reset nets
# ============================================================================

# Sourced by the floorplan once the tiles, regions and taps are placed.

if {[$db findMaster $long_net_cell] eq "NULL"} {
    read_lef $trunk_lef
}
set long_cell  [$db findMaster $long_net_cell]
set tap_master  [$db findMaster $link_reset_tap_cell]
set hold_master [$db findMaster $long_net_hold_cell]
if {$long_cell eq "NULL" || $tap_master eq "NULL" || $hold_master eq "NULL"} {
    error "long nets: no master $long_net_cell, $link_reset_tap_cell or $long_net_hold_cell"
}
set site_dbu [expr {round($site_width * $dbu)}]

# ----------------------------------------------------------------------------
# Free slots in the north channel
# ----------------------------------------------------------------------------

# Rows of the north channel, south to north, each with the spans that taps
# and repeaters already take
set north_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($north_y0 * $dbu)} {
        lappend north_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
}
set north_rows [lsort -integer -index 0 $north_rows]
if {[llength $north_rows] == 0} {
    error "long nets: no rows in the north channel"
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places a cell in the lowest row of the channel with room for it within
# the search width of x (in dbu), nearest x first.
proc long_net_place {inst x} {
    global north_rows taken site_dbu long_net_search dbu
    set width [[$inst getMaster] getWidth]
    set x [expr {($x - $width / 2) / $site_dbu * $site_dbu}]
    set reach [expr {round($long_net_search * $dbu) / $site_dbu}]
    foreach row $north_rows {
        lassign $row y x_min x_max orient
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        for {set step 0} {$step <= 2 * $reach} {incr step} {
            set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site_dbu}]
            set x0 [expr {$x + $shift}]
            set x1 [expr {$x0 + $width}]
            if {$x0 < $x_min || $x1 > $x_max} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient $orient
                $inst setLocation $x0 $y
                dict lappend taken $y [list $x0 $x1]
                return
            }
        }
    }
    error "long nets: no room for [$inst getName] near x [expr {double($x) / $dbu}] um"
}

# A repeater driven by a net, placed near x and fixed; returns its output
# net. Repairs may change neither, once the chains are complete.
set long_net_cells {}
proc long_net_repeater {name master x input} {
    global block long_net_cells
    set inst [odb::dbInst_create $block $master $name]
    long_net_place $inst $x
    $inst setPlacementStatus LOCKED
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend long_net_cells $inst
    return $output
}

# Tiles west and east of the row's middle, nearest the middle first
set west_tiles {}
set east_tiles {}
dict for {number inst} $tiles {
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    if {$x < $row_middle} {
        lappend west_tiles [list $x $inst $number]
    } else {
        lappend east_tiles [list $x $inst $number]
    }
}
set west_tiles [lmap entry [lsort -real -decreasing -index 0 $west_tiles] {lrange $entry 1 2}]
set east_tiles [lmap entry [lsort -real -index 0 $east_tiles] {lrange $entry 1 2}]

proc pin_x {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "long nets: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return $x
}

# ----------------------------------------------------------------------------
# Broadcast chains
# ----------------------------------------------------------------------------

# Every tile input that all twelve tiles share and whose name matches a
# broadcast pattern gets a root repeater at the row's middle, beside its
# register, and from there two chains, one west and one east, with one
# repeater above each tile's pin. Each repeater drives its tile's pin and
# the next repeater, one tile pitch away. The end tiles keep a repeater of
# their own too, because the tile's setup time at these pins grows with the
# slew that a whole segment would give them. The two tiles next to the
# middle take their pin through a small buffer as well: their data arrives
# one segment after the early-clocked register, and without it the hold
# repair delays the root, and so every tile.
set tile_pins {}
foreach mterm [[$db findMaster $tile_master] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pattern $long_net_pins {
        if {[string match $pattern [$mterm getName]]} {
            lappend tile_pins [$mterm getName]
            break
        }
    }
}
foreach pattern $long_net_pins {
    if {[lsearch -glob $tile_pins $pattern] < 0} {
        error "long nets: no tile input matches $pattern"
    }
}

set chain_count 0
set repeater_count 0
foreach pin_name [lsort -dictionary $tile_pins] {
    set source [[lindex $west_tiles 0 0] findITerm $pin_name]
    set net [$source getNet]
    dict for {number inst} $tiles {
        if {[[$inst findITerm $pin_name] getNet] ne $net || $net eq "NULL"} {
            error "long nets: $pin_name is not one net shared by every tile"
        }
    }
    set label [string map {[ _ ] {}} $pin_name]
    set root [long_net_repeater repeater_${label}_root $long_cell [expr {round($row_middle * $dbu)}] $net]
    incr repeater_count
    foreach side [list $west_tiles $east_tiles] {
        set input $root
        foreach entry $side {
            lassign $entry inst number
            set iterm [$inst findITerm $pin_name]
            set x [pin_x $iterm]
            set input [long_net_repeater repeater_${label}_$number $long_cell $x $input]
            set feed $input
            if {$entry eq [lindex $side 0]} {
                set feed [long_net_repeater repeater_${label}_${number}_hold $hold_master $x $input]
            }
            $iterm disconnect
            $iterm connect $feed
            incr repeater_count
        }
        incr chain_count
    }
}
puts "long nets: [llength $tile_pins] tile inputs, $chain_count chains, $repeater_count repeaters"

# ----------------------------------------------------------------------------
# Read-back link reset
# ----------------------------------------------------------------------------

# The compute reset of the read-back links runs west from the east end of
# the row in one chain. The repeater above each tile feeds a tap buffer,
# fixed beside it, that drives the reset input of each of that tile's link
# registers. The west end tile's tap hangs on the last segment.
set reset_flop [$block findInst $link_reset_source]
if {$reset_flop eq "NULL"} {
    error "long nets: no register $link_reset_source"
}
set reset_net [[$reset_flop findITerm QN] getNet]

# Nets of the same polarity as the register's output, through pairs of
# inverters or through buffers
proc reset_nets {net} {
    set polarity [dict create [$net getName] 0]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [$cell getName] -> kind]} {
                continue
            }
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $polarity [$output getName]]} {
                continue
            }
            set flipped [expr {$kind eq "INV" ? !$inverted : $inverted}]
            dict set polarity [$output getName] $flipped
            lappend queue [list $output $flipped]
        }
    }
    return $polarity
}
set reset_polarity [reset_nets $reset_net]

# Link registers by the tile that feeds them
set links {}
dict for {number inst} $tiles {
    dict set links $number {}
}
foreach inst [$block getInsts] {
    if {[regexp $link_register [$inst getName] -> kind index]} {
        set number [expr {$kind eq "valid" ? $index : $index / $link_bits}]
        dict lappend links $number $inst
    }
}

# Mean x of a tile's read-back pins, in dbu, where the reset chains stand
proc readback_x {inst} {
    set x 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match cfg_r* [[$iterm getMTerm] getName]]} {
            incr x [pin_x $iterm]
            incr count
        }
    }
    if {$count == 0} {
        error "long nets: [$inst getName] has no read-back pins"
    }
    expr {$x / $count}
}

set input $reset_net
set moved 0
foreach entry [concat [lreverse $east_tiles] $west_tiles] {
    lassign $entry inst number
    set x [readback_x $inst]
    if {$number != [lindex $west_tiles end 1]} {
        set input [long_net_repeater repeater_link_reset_$number $long_cell $x $input]
    }

    set tap_net [long_net_repeater link_reset_tap_$number $tap_master $x $input]

    # The links of this tile, and on each the one input of its data gate
    # that carries the reset
    if {[llength [dict get $links $number]] != $link_bits + 1} {
        error "long nets: tile $number has [llength [dict get $links $number]] link registers"
    }
    foreach flop [dict get $links $number] {
        set gate [[[$flop findITerm D] getNet] getFirstOutput]
        set found {}
        foreach iterm [[$gate getInst] getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $reset_polarity [$net getName]]} {
                lappend found [list $iterm [dict get $reset_polarity [$net getName]]]
            }
        }
        if {[llength $found] != 1 || [lindex $found 0 1] != 0} {
            error "long nets: the data gate of [$flop getName] takes the reset [llength $found] times or inverted"
        }
        set iterm [lindex $found 0 0]
        $iterm disconnect
        $iterm connect $tap_net
        incr moved
    }
}
puts "long nets: link reset chain over [dict size $tiles] tiles, $moved link registers"

# ----------------------------------------------------------------------------
# Compute reset from the middle to the east end
# ----------------------------------------------------------------------------

# The compute reset's second stage (the links' reset source) stands at the
# east end, where the links' chain starts, and its first stage at the row's
# middle, beside the roots that it clocks early. The hop between them, half
# a row, had been left to the repairs, and their buffering varied its slack
# from 240 ps to -105 ps at global route between builds (builds H and I of
# *Top route 4*). It now takes a chain too: its input stays where the
# netlist drives it, one repeater above each tile east of the middle, and
# the second stage's D on the last.
set hop_source [$block findInst $reset_hop_source]
if {$hop_source eq "NULL"} {
    error "long nets: no register $reset_hop_source"
}
set hop_polarity [reset_nets [[$hop_source findITerm QN] getNet]]
set hop_input [$reset_flop findITerm D]
set hop_net [$hop_input getNet]
if {$hop_net eq "NULL" || ![dict exists $hop_polarity [$hop_net getName]]} {
    error "long nets: $link_reset_source/D is not driven from $reset_hop_source through buffers and inverters"
}
set input $hop_net
foreach entry $east_tiles {
    lassign $entry inst number
    set input [long_net_repeater repeater_reset_hop_$number $long_cell [readback_x $inst] $input]
}
$hop_input disconnect
$hop_input connect $input
set hop_net_last $input
puts "long nets: compute reset hop over [llength $east_tiles] repeaters to $link_reset_source"

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------

# The chains take no wider rule. On the double width and spacing that the
# error and link chains once had, the global router could not fit the error
# broadcast into M6 above the north channel and put up to 80 um of a
# segment on M2, which cost up to 35 ps a stage on its estimates, while the
# detailed router drew those wires at the default width all the same
# (build H of *Top route 4*).
foreach inst $long_net_cells {
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# The hop's last net ends on a register that the scan stage swaps for its
# scan twin, which a kept net would refuse. Its repeater stays fixed.
$hop_net_last setDoNotTouch 0
puts "long nets: [llength $long_net_cells] repeaters fixed"
