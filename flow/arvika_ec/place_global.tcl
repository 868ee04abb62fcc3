# ============================================================================
# place_global.tcl : global placement and chains through the tiles
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_liberty [tile_lib SS]
read_liberty [trunk_lib SS]
load_stage 3_grid
set_mesh_rc

# The SLVT library is read for the long-net repeaters alone.
set_dont_use *_ASAP7_75t_SL
run_hook placement

# The placer's own repairs stay virtual: buffers that it kept at an overflow of
# 0.3 were carried away by the later spreading, and one on the tile reset
# net ended 300 um from its loads. Detailed placement buffers the final
# placement instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set compute {}
set fabric  {}
foreach inst [$block getInsts] {
    if {![regexp $scan_twin_master [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq "hclk"} {
        lappend fabric [list $inst $x $y]
    } else {
        lappend compute [list $inst $x $y]
    }
}
puts "scan: [llength $compute] clk flops, [llength $fabric] hclk flops"

# Serpentine over columns of the given width, south to north and back
proc serpentine {flops column} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set upward [expr {!$upward}]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage.
proc chain_end {order} {
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match *first_stage* [[lindex $order $last 0] getName]]} {
            break
        }
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# The top's clk flops fall into west-to-east stripes of equal count, one per
# tile chain, each joined behind that chain at tile 0's scan output. The hclk
# flops make a chain of their own.
set column_dbu [expr {round($scan_column * $dbu)}]
set compute [lsort -integer -index 1 $compute]
set total [llength $compute]
set chains {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set first [expr {$chain * $total / $tile_chains}]
    set last  [expr {($chain + 1) * $total / $tile_chains - 1}]
    lappend chains [chain_end [serpentine [lrange $compute $first $last] $column_dbu]]
}
lappend chains [chain_end [serpentine $fabric $column_dbu]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set east_tile [lindex [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    list [lindex [$inst getLocation] 0] $inst
}]] end 1]
set buffer [$db findMaster $scan_buffer]

set lengths {}
set chain 0
foreach order $chains {
    if {$chain < $tile_chains} {
        set head [$east_tile findITerm "$scan_out\[$chain\]"]
        set source [$head getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_tile_out_$chain"]
            $head connect $source
        }
    } else {
        set source [scan_port_net $block "$scan_in\[$chain\]"]
    }
    foreach flop $order {
        [[lindex $flop 0] findITerm SI] connect $source
        set source [scan_output_net $block [lindex $flop 0]]
    }

    # Scan output through a buffer, in place of the RTL's tie
    set port_net [scan_port_net $block "$scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[scan_unused $driver]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $port_net
    $cell setLocation {*}[[lindex $order end 0] getLocation]
    $cell setPlacementStatus PLACED

    lappend lengths [llength $order]
    incr chain
}
puts "scan: top segments of [join [lrange $lengths 0 end-1] {, }] flops behind [$east_tile getName], hclk chain of [lindex $lengths end]"

global_connect
global_placement -incremental -density $place_density

report_stage_timing 4_place_global
save_stage 4_place_global
write_verilog $build_dir/4_place_global.v
