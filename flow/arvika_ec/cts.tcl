# ============================================================================
# cts.tcl : clock trunk to the tiles and register trees
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

load_top_stage 5_place_detail
set_mesh_rc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------

set clock_net [$block findNet $clock_port]
set tile_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} {
        lassign [$iterm getAvgXY] found x y
        lappend tile_pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $tile_pins] != $tile_count} {
    error "clock: [llength $tile_pins] tile clock pins, expected $tile_count"
}
set tile_pins [lsort -real -index 0 $tile_pins]

set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x   [expr {double([$port_box xMin]) / $dbu}]
set trunk_y  [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set leaf_y   [expr {[lindex $tile_pins 0 1] + 2 * $row_height}]
set row_west [lindex $tile_pins 0 0]
set row_east [lindex $tile_pins end 0]
set middle   [expr {($row_west + $row_east) / 2}]
puts [format "trunk: port at %.3f um, tile pins %.3f to %.3f um, middle %.3f um, trunk at y %.3f um" \
    $port_x $row_west $row_east $middle $trunk_y]

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}

# A buffer of the trunk at a place in um, driven by a net; returns its
# output net. Net names differ from the instance names, since a parasitics
# file that names both alike can not be read back.
proc trunk_buffer {name master x y input} {
    global db block dbu trunk_cells trunk_nets
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend trunk_cells $name
    lappend trunk_nets ${name}_net
    return $output
}

# Repeaters on the way from x0 to x1 so that no segment exceeds the trunk
# segment; returns the net at x1.
proc trunk_run {name x0 x1 input} {
    global trunk_segment trunk_cell trunk_y
    set count [expr {int(ceil(abs($x1 - $x0) / $trunk_segment)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
        set input [trunk_buffer ${name}_repeater_$step $trunk_cell $x $trunk_y $input]
    }
    return $input
}

# One-axis balanced tree over tile pins sorted west to east. A group of
# three or fewer is fed from its middle; a larger one splits into equal
# halves, so every branch of one level has the same length.
proc trunk_group {name pins input} {
    global trunk_cell leaf_cell trunk_y leaf_y tile_master trunk_taps
    set xs [lmap pin $pins {lindex $pin 0}]
    set x  [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set net [trunk_buffer $name $trunk_cell $x $trunk_y $input]

    set count [llength $pins]
    if {$count <= 3} {
        lappend trunk_taps [list $x $input]
        foreach pin $pins {
            lassign $pin pin_x pin_y iterm
            set tile [[$iterm getInst] getName]
            regexp {(\d+)$} $tile -> number
            set leaf [trunk_buffer clock_leaf_$number $leaf_cell $pin_x $leaf_y $net]
            $iterm disconnect
            $iterm connect $leaf
        }
        return
    }
    if {$count % 2} {
        error "clock: a trunk group of $count tiles can not be halved"
    }
    set half [expr {$count / 2}]
    foreach side {west east} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
        set part_x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
        set feed [trunk_run ${name}_$side $x $part_x $net]
        trunk_group ${name}_$side $part $feed
    }
}

# Root at the port, then the feed along the north channel to the middle of
# the row, where the balanced part begins.
set trunk_taps {}
set root [trunk_buffer clock_trunk_root $trunk_cell [expr {$port_x - 12}] $trunk_y $clock_net]
set feed [trunk_run clock_trunk_feed [expr {$port_x - 12}] $middle $root]
trunk_group clock_trunk $tile_pins $feed

# The top's registers hang on the trunk beside the buffers of its lowest
# level, on the net that feeds them, each register on the nearest tap. They
# share the trunk with the tiles around them, and the tap is one trunk stage
# early, which leaves room for the tree that the tree builder makes below
# each tap's register root.
set trunk_taps [lsort -real -index 0 $trunk_taps]

# The registers that feed every tile stand at the middle of the row and hang
# on the trunk's middle buffer, clocked ahead of the tile registers (see the
# register delay below).
set middle_tap [list $middle [$block findNet clock_trunk_net]]
proc broadcast_register {inst} {
    global broadcast_cells
    foreach pattern $broadcast_cells {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
proc tap_place {tap} {
    global trunk_taps middle_tap
    if {$tap eq "broadcast"} {
        return $middle_tap
    }
    lindex $trunk_taps $tap
}

set register_groups {}
foreach iterm $register_pins {
    if {[broadcast_register [$iterm getInst]]} {
        dict lappend register_groups broadcast $iterm
        continue
    }
    set x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
    set nearest 0
    set tap 0
    foreach entry $trunk_taps {
        if {abs($x - [lindex $entry 0]) < abs($x - [lindex $trunk_taps $nearest 0])} {
            set nearest $tap
        }
        incr tap
    }
    dict lappend register_groups $nearest $iterm
}
set register_roots {}
dict for {tap pins} $register_groups {
    lassign [tap_place $tap] x net
    set root_net [trunk_buffer clock_registers_$tap $trunk_cell $x [expr {$trunk_y - $row_height}] $net]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $root_net
    }
    lappend register_roots [$root_net getName]
    puts [format "trunk: %d registers on clock_registers_%s at %.3f um" [llength $pins] $tap $x]
}
puts "trunk: [llength $trunk_cells] buffers, [llength $trunk_taps] taps"

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

set rule {}
foreach layer $trunk_layers {
    lappend rule $layer *2
}
create_ndr -name clock_trunk -width $rule -spacing $rule
set ruled_nets {}
foreach name $trunk_nets {
    if {$name ni $register_roots && ![string match clock_leaf_* $name]} {
        assign_ndr -ndr clock_trunk -net $name
        lappend ruled_nets $name
    }
}
set ::net_layers [list [get_nets $ruled_nets] $trunk_layers]
if {![run_hook net_layers]} {
    error "clock: no layer range for the trunk with this router"
}
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The platform's clock wire value is that of M2 and overstates the delay of
# the upper layers that the trees are routed on.
set_wire_rc -clock -layer $clock_layer

set fabric_net [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $register_roots [list $fabric_net]] \
    -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register delay
# ----------------------------------------------------------------------------

# The top's registers are clocked at the tile registers' arrival, which is
# the tile pins' mean arrival plus the tile's own latency. Buffers go ahead
# of each register root until its registers' mean arrival is within half a
# buffer's delay of that target.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin SS]}]
    }
    expr {$sum / [llength $pins]}
}
proc pin_names {iterms} {
    lmap iterm $iterms {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }
}
set tile_clock_pins [pin_names [lmap pin $tile_pins {lindex $pin 2}]]
set tile_arrival [mean_arrival $tile_clock_pins]
set tile_slew 0.0
foreach pin $tile_clock_pins {
    set tile_slew [expr {$tile_slew + [get_property [get_pins $pin] slew_max_rise] / [llength $tile_clock_pins]}]
}
set target [expr {$tile_arrival + [tile_latency SS $tile_slew]}]
puts [format "clock: tile pins at %.1f ps with a slew of %.1f ps, tile latency %.1f ps, target %.1f ps" \
    $tile_arrival $tile_slew [tile_latency SS $tile_slew] $target]

# A delay cell ahead of a register root; returns the net that fed the root.
proc insert_delay {name cell x register_input} {
    global trunk_y row_height
    set source [$register_input getNet]
    set output [trunk_buffer $name $cell $x [expr {$trunk_y - $row_height}] $source]
    $register_input disconnect
    $register_input connect $output
    estimate_parasitics -placement
    return $source
}

# Takes out the delay cell that insert_delay put last ahead of a root.
proc remove_delay {name register_input source} {
    global block trunk_cells trunk_nets
    set output [$register_input getNet]
    $register_input disconnect
    $register_input connect $source
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $output
    set trunk_cells [lrange $trunk_cells 0 end-1]
    set trunk_nets  [lrange $trunk_nets 0 end-1]
    estimate_parasitics -placement
}

# The broadcast registers are clocked early by the broadcast advance. Their
# inputs come from the east block, about half a row away, and end at a
# register, while their outputs cross up to half a row to the tile pins and
# then need the tile's own input path. The advance moves slack from the first
# of these to the second. It bounds the clock skew through both levels from
# one side and the error broadcast's slack from the other, so whole delay
# buffers (about 25 ps here) are too coarse for it: that tap takes whole
# buffers up to its target and then the one trim cell that brings it
# nearest.
dict for {tap iterms} $register_groups {
    set pins [pin_names $iterms]
    set register_input [[$block findInst clock_registers_$tap] findITerm A]
    lassign [tap_place $tap] tap_x
    set group_target $target
    set trimmed [expr {$tap eq "broadcast"}]
    if {$trimmed} {
        set group_target [expr {$target - $broadcast_advance}]
    }
    set delay_count 0
    set arrival [mean_arrival $pins]
    while {$arrival < $group_target} {
        if {$delay_count > 40} {
            error "clock: registers of tap $tap still [expr {$group_target - $arrival}] ps early"
        }
        incr delay_count
        set name clock_registers_${tap}_delay_$delay_count
        set source [insert_delay $name $delay_cell [expr {$tap_x + 2 * $delay_count}] $register_input]
        set short [expr {$group_target - $arrival}]
        set arrival [mean_arrival $pins]

        # A buffer that overshoots by more than the gap it closes is taken
        # out, and on the trimmed tap every buffer that overshoots.
        if {$arrival - $group_target > $short || ($trimmed && $arrival > $group_target)} {
            remove_delay $name $register_input $source
            incr delay_count -1
            set arrival [mean_arrival $pins]
            break
        }
    }
    set trim none
    if {$trimmed} {
        set name clock_registers_${tap}_trim
        set x [expr {$tap_x + 2 * ($delay_count + 1)}]
        set miss [expr {abs($arrival - $group_target)}]
        foreach cell $trim_cells {
            set source [insert_delay $name $cell $x $register_input]
            set trial [mean_arrival $pins]
            remove_delay $name $register_input $source
            puts [format "clock: trim of tap %s with %s: %.1f ps" $tap $cell $trial]
            if {abs($trial - $group_target) < $miss} {
                set miss [expr {abs($trial - $group_target)}]
                set trim $cell
            }
        }
        if {$trim ne "none"} {
            insert_delay $name $trim $x $register_input
            set arrival [mean_arrival $pins]
        }
    }
    puts [format "clock: registers of tap %s at %.1f ps (target %.1f ps) behind %d delay buffers, trim %s" \
        $tap $arrival $group_target $delay_count $trim]
}
detailed_placement

# The trunk and the delay are kept from later repairs, the register tree's
# root net too, since its tree is built.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap name $trunk_nets {if {$name in $register_roots} continue; set name}]]
foreach name $trunk_cells {
    puts [format "clock: %-36s %7.1f ps" $name [clock_arrival $name/Y SS]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_top_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Broadcast drivers
# ----------------------------------------------------------------------------

# Each long-net chain starts at a broadcast register, through at most one
# inverter. Both are sized up and kept from the repairs, which otherwise
# shrank them (to SDFHx1 and INVx1, 30 ps slower) and so slowed the far end
# of every chain.
set drivers 0
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match repeater_*_root [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set cell [$driver getInst]
    if {[string match INV* [[$cell getMaster] getName]]} {
        replace_cell [get_cells [$cell getName]] $broadcast_inverter
        set_dont_touch [get_cells [$cell getName]]
        set input [$cell findITerm A]
        set driver [[$input getNet] getFirstOutput]
        set cell [$driver getInst]
    }

    # A register's output also carries its scan successor, which can stand
    # far away. Buffers that the placement's repair put on that net ahead of
    # the chain are bypassed where broadcast_bypass is set, so that they
    # drive the scan input alone.
    if {$broadcast_bypass} {
        while {![broadcast_register $cell] && [string match BUF* [[$cell getMaster] getName]]} {
            set driver [[[$cell findITerm A] getNet] getFirstOutput]
            set cell [$driver getInst]
        }
        if {[broadcast_register $cell] && [$driver getNet] ne [$input getNet]} {
            set kept [$input getInst]
            $kept setDoNotTouch 0
            $input disconnect
            $input connect [$driver getNet]
            $kept setDoNotTouch 1
            incr bypassed
        }
    }
    if {![broadcast_register $cell]} {
        error "clock: [$inst getName] is not driven from a broadcast register"
    }
    replace_cell [get_cells [$cell getName]] $broadcast_flop
    set_dont_touch [get_cells [$cell getName]]
    incr drivers
}
puts "clock: $drivers broadcast registers sized and kept"
if {$broadcast_bypass} {
    puts "clock: $bypassed broadcast drivers taken off repair buffers"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The read-back links' data gates also take the link reset. Hold buffers
# behind a gate would delay that reset too, so the repairs must put them on
# the read data ahead of the gate.
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $link_register [$inst getName]]} {
        [[$inst findITerm D] getNet] setDoNotTouch 1
        incr gated
    }
}
if {$gated == 0} {
    error "clock: no read-back link register matches $link_register"
}
puts "clock: $gated read-back link inputs kept free of repair cells"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect

check_placement -verbose
report_clock_latency -include_internal_latency
report_clock_skew
report_clock_skew -hold
foreach pin $tile_clock_pins {
    puts [format "clock: %s %.1f ps" $pin [clock_arrival $pin SS]]
}
report_stage_timing 6_cts
report_long_nets 6_cts
save_stage 6_cts
