# ============================================================================
# clock_insertion.tcl : compute clock insertion and skew through both levels
# ============================================================================

# Insertion is the latest arrival at a register clock pin with the late
# derate of the functional constraints (5% on cells and nets, clock network
# included). Skew is the worst difference between two registers' arrivals,
# the one taken late and the other early, less the pessimism of their
# common clock path, as the timer counts it in a check between two
# registers: late minus early arrival at the last pin that both paths pass.
# It is taken over every pair of registers of the set, whether or not a
# path joins them.
#
# Seen to fail on the placed netlists, which have no tree, on the routed
# ones with the insertion limit cut in a scratch run, and on release 1.3's
# routed top, whose insertion exceeds the limit:
#   make clock-insertion CHECK_STAGE=5_place_detail
#   make clock-insertion CLOCK_INSERTION_LIMIT=500
#   make t4-own-checks

source [file dirname [info script]]/flat_design.tcl

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set name            clock_insertion

# Without a tree the arrivals are those of one unbuffered net, which says
# nothing of the clock budget.
if {!$clock_tree} {
    set missing [lmap {level built} [list $tile_cell $tile_tree $top_cell $top_tree] {
        expr {$built ? [continue] : $level}
    }]
    puts "clock trees: none in [join $missing { and }]"
    puts "FAIL $name: no clock tree in [join $missing { and }]"
    exit 1
}
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "FAIL clock_insertion: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals with the derates on
# ----------------------------------------------------------------------------

set late_of  [dict create]
set early_of [dict create]

proc read_arrivals {pin} {
    global late_of early_of
    set key [get_full_name $pin]
    if {[dict exists $late_of $key]} {
        return
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at $key"
    }
    dict set late_of $key $late
    dict set early_of $key $early
}

# ----------------------------------------------------------------------------
# Register clock pins and the tree above them
# ----------------------------------------------------------------------------

set registers [all_registers -clock clk -clock_pins -edge_triggered]
if {[llength $registers] == 0} {
    fail "no register clocked by clk"
}
set is_sink [dict create]
foreach pin $registers {
    dict set is_sink [get_full_name $pin] 1
}

# The tree is walked from the clock port, one pin level at a time, through
# the nets (flattened across the tile boundary) and through the buffers and
# clock gates, down to the register clock pins. Every cell of the tree must
# pass the rising edge as a rising edge, since the arrivals read are the
# rising ones.
set children [dict create]
set order    {}
set seen     [dict create]
set port     [get_ports clk]
set queue    [list $port]
dict set seen clk 1
read_arrivals $port
while {[llength $queue]} {
    set next {}
    foreach node $queue {
        set key [get_full_name $node]
        lappend order $key
        if {[dict exists $is_sink $key]} {
            continue
        }
        set kids {}
        foreach pin [get_fanout -from $node -flat -pin_levels 1] {
            set child [get_full_name $pin]
            if {$child eq $key} {
                continue
            }
            if {[dict exists $seen $child]} {
                fail "clock tree pin $child is reached twice"
            }
            dict set seen $child 1
            if {![dict exists $is_sink $child] && [get_property $pin direction] eq "input"} {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {![regexp {^(BUF|ICG|HB)} $cell]} {
                    fail "clock tree pin $child is on $cell, which is not a buffer or clock gate"
                }
            }
            read_arrivals $pin
            lappend kids $child
            lappend next $pin
        }
        if {[llength $kids] == 0} {
            fail "clock tree pin $key leads to no register"
        }
        dict set children $key $kids
    }
    set queue $next
}
foreach pin $registers {
    if {![dict exists $seen [get_full_name $pin]]} {
        fail "register clock pin [get_full_name $pin] is not reached from the clk port"
    }
}
set bottom_up [lreverse $order]

# Over a set of pins taken as leaves: the latest late arrival, the
# earliest early arrival and the worst skew of any two of them, with the
# common path's pessimism removed at the pin where their paths part.
proc tree_figures {leaves} {
    global children late_of early_of bottom_up
    set is_leaf [dict create]
    foreach pin $leaves {
        dict set is_leaf $pin 1
    }
    set high [dict create]
    set low  [dict create]
    set high_pin [dict create]
    set low_pin  [dict create]
    set skew 0.0
    set pair {}
    foreach node $bottom_up {
        if {[dict exists $is_leaf $node]} {
            dict set high $node [dict get $late_of $node]
            dict set low  $node [dict get $early_of $node]
            dict set high_pin $node $node
            dict set low_pin  $node $node
            continue
        }
        if {![dict exists $children $node]} {
            continue
        }
        set highs {}
        set lows  {}
        foreach child [dict get $children $node] {
            if {[dict exists $high $child]} {
                lappend highs [list [dict get $high $child] $child]
                lappend lows  [list [dict get $low $child] $child]
            }
        }
        if {[llength $highs] == 0} {
            continue
        }
        set highs [lsort -real -decreasing -index 0 $highs]
        set lows  [lsort -real -increasing -index 0 $lows]
        dict set high $node [lindex $highs 0 0]
        dict set low  $node [lindex $lows 0 0]
        dict set high_pin $node [dict get $high_pin [lindex $highs 0 1]]
        dict set low_pin  $node [dict get $low_pin [lindex $lows 0 1]]
        if {[llength $highs] < 2} {
            continue
        }
        # Two leaves below different children of this pin
        if {[lindex $highs 0 1] ne [lindex $lows 0 1]} {
            set late_child  [lindex $highs 0 1]
            set early_child [lindex $lows 0 1]
        } elseif {[lindex $highs 0 0] - [lindex $lows 1 0] >= [lindex $highs 1 0] - [lindex $lows 0 0]} {
            set late_child  [lindex $highs 0 1]
            set early_child [lindex $lows 1 1]
        } else {
            set late_child  [lindex $highs 1 1]
            set early_child [lindex $lows 0 1]
        }
        set spread [expr {[dict get $high $late_child] - [dict get $low $early_child]}]
        set common [expr {[dict get $late_of $node] - [dict get $early_of $node]}]
        if {$spread - $common > $skew} {
            set skew [expr {$spread - $common}]
            set pair [list $node [dict get $high_pin $late_child] [dict get $low_pin $early_child]]
        }
    }
    set late  [tcl::mathfunc::max {*}[lmap pin $leaves {dict get $late_of $pin}]]
    set early [tcl::mathfunc::min {*}[lmap pin $leaves {dict get $early_of $pin}]]
    list $early $late $skew $pair $high $low
}

proc segment {label count early late skew budget_insertion budget_skew {note {}}} {
    puts [format "%-28s %6d pins  early min %6.1f  late max %6.1f  skew %6.1f ps  (budget %d, %d%s)" \
        $label $count $early $late $skew $budget_insertion $budget_skew $note]
}

# ----------------------------------------------------------------------------
# Register sets
# ----------------------------------------------------------------------------

set tile_registers [dict create]
foreach tile $tiles {
    dict set tile_registers [get_full_name $tile] {}
}
set top_registers {}
foreach pin $registers {
    set path [get_full_name $pin]
    if {[regexp {^([^/]+)/} $path -> instance] && [dict exists $tile_registers $instance]} {
        dict lappend tile_registers $instance $path
    } else {
        lappend top_registers $path
    }
}

# A tile's clock pin is timed at the first cells that its clock net reaches
# inside the tile.
set tile_pins [dict create]
foreach tile $tiles {
    set instance [get_full_name $tile]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set load [get_full_name $pin]
            if {![dict exists $late_of $load]} {
                fail "tile clock load $load is not on the tree from the clk port"
            }
            lappend loads $load
        }
    }
    if {[llength $loads] == 0 || [llength [dict get $tile_registers $instance]] == 0} {
        fail "no clock loads in $instance"
    }
    dict set tile_pins $instance $loads
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

puts "clock trees: built on both levels; arrivals at SS with the late and early derates, common path pessimism removed"

set pin_loads [concat {*}[dict values $tile_pins]]
lassign [tree_figures $pin_loads] early late skew
segment "clk port to tile pins" [llength $pin_loads] $early $late $skew 330 40

# Inside a tile, insertion and the early arrival count from the tile pin's
# own late and early arrival, so that only the tile's part is derated.
set below_late  -1e9
set below_early 1e9
set tile_skew   0.0
set below_count 0
foreach tile $tiles {
    set instance [get_full_name $tile]
    set leaves [dict get $tile_registers $instance]
    incr below_count [llength $leaves]
    lassign [tree_figures $leaves] early late skew pair high low
    set tile_skew [expr {max($tile_skew, $skew)}]
    foreach load [dict get $tile_pins $instance] {
        if {[dict exists $high $load]} {
            set below_late  [expr {max($below_late, [dict get $high $load] - [dict get $late_of $load])}]
            set below_early [expr {min($below_early, [dict get $low $load] - [dict get $early_of $load])}]
        }
    }
}
segment "tile pin to tile registers" $below_count $below_early $below_late $tile_skew 230 50 \
    "; skew within one tile"

if {[llength $top_registers]} {
    lassign [tree_figures $top_registers] early late skew
    segment "clk port to top registers" [llength $top_registers] $early $late $skew 560 40
}

set all_registers [lmap pin $registers {get_full_name $pin}]
lassign [tree_figures $all_registers] early insertion skew pair
segment "both levels" [llength $all_registers] $early $insertion $skew $insertion_limit $skew_limit
lassign $pair common late_pin early_pin
puts [format "worst pair: %s late (%.1f ps) and %s early (%.1f ps), common path to %s (%.1f ps of pessimism removed)" \
    $late_pin [dict get $late_of $late_pin] $early_pin [dict get $early_of $early_pin] $common \
    [expr {[dict get $late_of $common] - [dict get $early_of $common]}]]

# For comparison only: the mean of the early and late arrival, without the
# derates
set means [lmap pin $all_registers {
    expr {([dict get $late_of $pin] + [dict get $early_of $pin]) / 2.0}
}]
puts [format "without derates: insertion %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::max {*}$means] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

puts [format "insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" $insertion $insertion_limit $skew $skew_limit]

set failures {}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps" $insertion]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps" $skew]
}
if {[llength $failures]} {
    fail [join $failures {, }]
}
puts "PASS $name"
