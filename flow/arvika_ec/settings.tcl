# ============================================================================
# settings.tcl : top flow settings by stage
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set design          arvika_ec
set build_dir       $::env(TOP_BUILD)
set sdc_file        $::env(TOP_SDC)
set netlist         $::env(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

set tile_master     $::env(TILE_NAME)
set tile_views      $::env(TILE_VIEWS)
set tile_lef        $tile_views/$tile_master.lef
set tile_sdc        $tile_views/$tile_master.abstract.sdc
proc tile_lib {corner} {
    global tile_views tile_master
    return $tile_views/${tile_master}_$corner.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sizes in um, snapped to sites and rows by the floorplan
set core_margin     0.540
set west_margin     4.0
set channel_width   4.0
set north_channel   10.0
set east_block      40.0
set tile_count      12

# Steps of the tile origin: the least common multiple of the site and the M3
# track pitch across, and of the row and the M4 track pitch upward
set tile_step_x     0.108
set tile_step_y     2.160

set min_layer       M2
set top_layer       M7
set tap_distance    20
# At 1 the rows between the core's south edge and the tiles stay only
# between the tiles
set south_rows_cut  0
set tile_halo_x     0.216
set tile_halo_y     0.270

# North channel registers that drive every tile
set broadcast_cells {u_error_select.err_* u_config_bus.cfg_* u_reset_control.rq1*}
set broadcast_width 30.0

# Registers of the east pins
set east_port_cells {u_tx_bus.tx_word* u_decision.rx_word* u_decision.out_*}
set east_port_width 8.0

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# Tile inputs driven from the north channel registers, and the repeaters
# of their chains, one above each tile's pin. The repeaters are SLVT like
# the clock trunk, which takes about a sixth off each stage, because the
# broadcast registers can not be clocked earlier than the skew limit allows.
set long_net_pins   {err_* rst_n cfg_valid cfg_write cfg_addr* cfg_wdata*}
set long_net_cell   BUFx12f_ASAP7_75t_SL
set long_net_hold_cell HB2xp67_ASAP7_75t_[lindex $vt_list 1]
set long_net_search 4.0

# Layers of the chains' segments: the error broadcast and the links' reset,
# with the least margin, on M6 and M7, the others on M4 and M5.
set long_net_high   {err_* link_reset_*}
set long_net_layers {M6 M7}
set long_net_low_layers {M4 M5}

# Compute reset of the read-back links, one chain from the east end
set link_reset_source   {u_reset_control.rq2$_DFF_P_}
set reset_hop_source    {u_reset_control.rq1$_DFF_P_}
set link_register       {^u_readback_chain\.link_(valid|data)\\?\[([0-9]+)\\?\]}
set link_bits           32
set link_reset_tap_cell BUFx6f_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set east_layer      M4
set clock_layer     M6
set north_layers    {M5 M7}
set clock_port      clk
set reset_port      rst_n

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set link_layer      M5
set link_width      0.120
set link_spacing    0.072
set link_pitch      2.700
# Rounded so that it divides the tile pitch, see the grid
set mesh_width      1.600
set mesh_spacing    1.600
set mesh_pitch      10.800
# The M8 pairs are placed on the tiles by the grid.

# The M9 straps are the block's supply pins, under the package's bumps. Each
# rail has a strap every eighth of the 50 um bump pitch, so that three
# straps of its own rail stand under every 16 um bump, with the straps of
# the two rails evenly spaced. They are nearly as wide as M9 allows (2 um).
# All of them are drawn with the grid, before placement.
set bump_pitch      50.0
set pin_pitch       [expr {$bump_pitch / 8}]
set pin_offset      11.700
set pin_width       1.800
set pin_spacing     [expr {$pin_pitch / 2 - $pin_width}]

# Via arrays at the deck's cut spacing, which pdngen's defaults break
set stack_cut_pitch {0.078 0.078}
set mesh_cut_pitch  {0.114 0.114}

# The stacks from M5 to M8 leave pads on M6 and M7 as tall as their cut
# array, and M6 may be at most 0.64 um wide across its direction, so the
# arrays keep to six rows.
set stack_rows      6

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
proc set_mesh_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.55
set setup_margin    10
set scan_enable     scan_en
set scan_in         scan_in
set scan_out        scan_out
# Chains joined through the tiles; the hclk flops make one more
set tile_chains     8
set scan_column     2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Setup and hold are repaired at both corners, with a hold margin for the few
# picoseconds that flat timing finds beyond the tile's timing view.
set repair_corners  {SS FF}
set hold_margin     6
set hold_cells      [lmap drive {1 2 3 4} {string cat HB${drive}xp67_ASAP7_75t_*}]

# The trunk alone is built of SLVT buffers, which the repairs may not use.
# At SS an LVT trunk gave the tile pins about 440 ps and SLVT about 375 ps,
# which with the tile's own latency keeps both levels under 595 ps.
set trunk_flavour   SL
set trunk_lef       $lef_dir/asap7sc7p5t_28_${trunk_flavour}_1x_220121a.lef
set trunk_cell      BUFx12f_ASAP7_75t_$trunk_flavour
set leaf_cell       BUFx8_ASAP7_75t_$trunk_flavour
set delay_cell      BUFx4_ASAP7_75t_$vt_primary
set trunk_layers    {M6 M7}
set trunk_segment   150.0
set clock_layer     M5
set clock_root      BUFx12f_ASAP7_75t_$vt_primary
set clock_buffers   [lmap drive {4 6f 8 12f} {string cat BUFx$drive _ASAP7_75t_$vt_primary}]
set clock_max_skew  25
# The advance of the broadcast registers bounds two figures: with via
# resistance in the wires, an advance of 100 ps gave 105 ps of skew through
# both levels (limit 100 ps), and one of 75 ps gave 73 ps of skew and left
# the error broadcast 93 ps of setup slack at global route (94 ps asked).
# Whole delay buffers of about 25 ps can make only those two, so the
# broadcast tap ends with the trim cell that brings it nearest its target.
set broadcast_advance 90
set trim_cells [list BUFx2_ASAP7_75t_$trunk_flavour BUFx3_ASAP7_75t_$trunk_flavour \
                     BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R]
set broadcast_flop     SDFHx4_ASAP7_75t_$vt_primary
set broadcast_inverter INVx4_ASAP7_75t_$vt_primary
# At 1 the clock tree bypasses repair buffers ahead of a broadcast chain, at
# 0 they stop the flow
set broadcast_bypass   0

proc trunk_lib {corner} {
    global lib_dir
    return $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
}

# Libraries of every repair corner, the tile's views among them
proc load_top_stage {name} {
    global build_dir sdc_file repair_corners
    global trunk_lef trunk_cell
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [concat [corner_libs $corner] [list [trunk_lib $corner] [tile_lib $corner]]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    if {[[ord::get_db] findMaster $trunk_cell] eq "NULL"} {
        read_lef $trunk_lef
    }
    read_top_constraints $sdc_file
}

# Every warning of the constraints stops the flow, as for the tile. Behind a
# clock tree the constraints time the design while they are read, so the
# timer's notes on the tile's model (STA-3792, STA-3793) and on arcs that the
# fast RVT library names differently (STA-1122) appear here and are passed.
proc read_top_constraints {sdc} {
    global platform_dir dont_use_cells
    tee -variable messages [list read_sdc $sdc]
    set lines [lsearch -all -inline -not -regexp [split $messages \n] {STA-1122|STA-3792|STA-3793}]
    set faults [lsearch -all -inline -regexp $lines {WARNING|ERROR}]
    if {[llength $faults]} {
        error "constraints: [llength $faults] warnings in $sdc"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_dont_use *_ASAP7_75t_SL
}

# Mean of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Latency from the tile's clock pin to its registers, as its view states it
# for the rising edge, interpolated at the slew that the pin sees
proc tile_latency {corner slew} {
    set file [open [tile_lib $corner] r]
    set text [read $file]
    close $file
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}
    if {![regexp $pattern $text -> template values]} {
        error "clock: [tile_lib $corner] gives no tile latency"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([-0-9.,]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "clock: no template $template in [tile_lib $corner]"
    }
    set slews [split $slews ,]
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last - 1 && $slew > [lindex $slews $index+1]} {incr index} {}
    lassign [lrange $slews $index $index+1] slew0 slew1
    lassign [lrange $values $index $index+1] value0 value1
    expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

# Worst setup slack of each group of long-net paths, as a report of the
# stage; a group without a path stops the flow.
set long_net_groups {
    {error broadcast}      u_error_select.err_*  {}
    {compute reset, tiles} u_reset_control.rq1*  {}
    {compute reset, links} u_reset_control.rq2*  u_readback_chain.link_*
    {configuration}        u_config_bus.cfg_*    {}
}
proc report_long_nets {name} {
    global build_dir long_net_groups
    set file [open $build_dir/$name.long_nets.rpt w]
    foreach {group from to} $long_net_groups {
        set ends [list -from [get_cells $from]]
        if {$to ne ""} {
            lappend ends -to [get_cells $to]
        }
        set path [find_timing_paths -path_delay max {*}$ends -group_path_count 1]
        if {[llength $path] != 1} {
            close $file
            error "long nets: no path of the $group"
        }
        set line [format "%-22s %8.1f ps  %s to %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $file $line
        puts "long nets: $line"
    }
    close $file
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set threads         4

# Capacity kept back for pin access and vias, by layer. The channels between
# the tiles carry every crossing bus on M2 and M4, so these keep more.
set route_adjustment {M2 0.50 M3 0.30 M4 0.30 M5 0.15 M6 0.10 M7 0.10}
set route_iterations 100
set route_detail_iterations 64

# Sign-off read setup about 5 ps worse than the routed repair, so the repair
# on extracted wires keeps that much in hand.
set route_setup_margin 8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells fill the wide gaps and plain fillers the rest, in each flavour
# and in that of the trunk, whose implant needs its own fillers.
set filler_cells {}
foreach tag [concat $vt_list [list $trunk_flavour]] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$tag
    }
}

# ----------------------------------------------------------------------------
# Four-tap derivative
# ----------------------------------------------------------------------------

# The derivative keeps the values in which it differs in a file of its own,
# read last.
if {$tile_master eq "ec_tile_t4"} {
    source $::env(FLOW_DIR)/arvika_ec_t4/settings.tcl
}
