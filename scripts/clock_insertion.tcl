# ============================================================================
# clock_insertion.tcl : compute clock insertion and skew through both levels
# ============================================================================

# Seen to fail on the placed netlists, which have no tree, and on the routed
# ones with the insertion limit cut in a scratch run:
#   make clock-insertion CHECK_STAGE=5_place_detail
#   make clock-insertion CLOCK_INSERTION_LIMIT=500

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

# Mean of the early and late rising arrival, which takes out the derates
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "FAIL clock_insertion: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    expr {($late + $early) / 2.0}
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $mean $high [expr {$high - $low}]
}

proc segment {label values budget_insertion budget_skew} {
    lassign [spread $values] low mean high skew
    puts [format "%-28s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps  (budget %d, %d)" \
        $label [llength $values] $low $mean $high $skew $budget_insertion $budget_skew]
    list $high $skew
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

set registers [all_registers -clock clk -clock_pins -edge_triggered]
if {[llength $registers] == 0} {
    puts "FAIL $name: no register clocked by clk"
    exit 1
}

set tile_arrivals {}
set top_arrivals  {}
set pin_arrivals  {}
set below_pin     {}
foreach tile $tiles {
    dict set tile_arrivals [get_full_name $tile] {}
}
foreach pin $registers {
    set path [get_full_name $pin]
    set time [arrival $pin]
    if {[regexp {^([^/]+)/} $path -> instance] && [dict exists $tile_arrivals $instance]} {
        dict lappend tile_arrivals $instance $time
    } else {
        lappend top_arrivals $time
    }
}

# A tile's clock pin is timed at the first cells that its clock net reaches
# inside the tile.
foreach tile $tiles {
    set instance [get_full_name $tile]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads [arrival $pin]
        }
    }
    if {[llength $loads] == 0 || [llength [dict get $tile_arrivals $instance]] == 0} {
        puts "FAIL $name: no clock loads in $instance"
        exit 1
    }
    set pin_time [tcl::mathfunc::min {*}$loads]
    lappend pin_arrivals $pin_time
    foreach time [dict get $tile_arrivals $instance] {
        lappend below_pin [expr {$time - $pin_time}]
    }
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

set all_arrivals [concat {*}[dict values $tile_arrivals] $top_arrivals]
puts "clock trees: built on both levels"
segment "clk port to tile pins"      $pin_arrivals 330 40
set tile_skew 0
foreach tile $tiles {
    set values {}
    set pin_time [lindex $pin_arrivals [lsearch -exact $tiles $tile]]
    foreach time [dict get $tile_arrivals [get_full_name $tile]] {
        lappend values [expr {$time - $pin_time}]
    }
    set tile_skew [expr {max($tile_skew, [lindex [spread $values] 3])}]
}
lassign [spread $below_pin] low mean high
puts [format "%-28s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps  (budget %d, %d; skew within one tile)" \
    "tile pin to tile registers" [llength $below_pin] $low $mean $high $tile_skew 230 50]
if {[llength $top_arrivals]} {
    segment "clk port to top registers" $top_arrivals 560 40
}
lassign [segment "both levels" $all_arrivals $insertion_limit $skew_limit] insertion skew
puts [format "insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" $insertion $insertion_limit $skew $skew_limit]

set failures {}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps" $insertion]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps" $skew]
}
if {[llength $failures]} {
    puts "FAIL $name: [join $failures {, }]"
    exit 1
}
puts "PASS $name"
