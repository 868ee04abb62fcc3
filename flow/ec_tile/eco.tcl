# ============================================================================
# eco.tcl : clock delay for late port registers on the routed tile
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

set ::clock_tree_built 1
load_stage 10_route_hold $setup_corner
set_propagated_clock [all_clocks]
set_thread_count $threads

extract_routed $build_dir/11_eco.before.spef $sdc_file
report_worst_slack -max

# ----------------------------------------------------------------------------
# Late registers
# ----------------------------------------------------------------------------

# A register whose input misses the routed margin while its outputs have
# ample slack gets a later clock. The error inputs reach the adaptation read
# registers through the address compare and the 32-to-1 select, which the
# repairs cannot shorten further, and these registers sit early in the tree.
# Sign-off holds every port register within a share of the period of the
# mean clock arrival, so a register that would pass that bound with the
# added buffer keeps its clock.
set mean [mean_clock_arrival clk]
set latest [expr {$mean + $eco_port_skew - $eco_skew_delay}]

set moves {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $route_setup_margin] {
    set pin [get_property $end endpoint]
    if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] == 0} {
        continue
    }
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    if {[llength $clock_pin] == 0} {
        continue
    }
    set arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
    if {$arrival > $latest} {
        puts "eco: [get_full_name $inst] is clocked at [format %.1f $arrival] ps, left as it is"
        continue
    }

    set room 1e9
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set room [expr {min($room, [get_property $output slack_max])}]
    }
    if {$room < $eco_skew_room} {
        puts "eco: [get_full_name $inst] has [format %.1f $room] ps behind it, left as it is"
        continue
    }

    # Hold at the fast corner is out of view here and runs about 35 ps below
    # the slow corner's on input paths, so the functional input must keep
    # ample hold slack.
    set hold_room 1e9
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $input is_register_clock] || [get_property $input name] in {SI SE}} {
            continue
        }
        set slack [get_property $input slack_min]
        if {$slack ne "" && $slack < $hold_room} {
            set hold_room $slack
        }
    }
    if {$hold_room < $eco_hold_room} {
        puts "eco: [get_full_name $inst] has [format %.1f $hold_room] ps of hold, left as it is"
        continue
    }
    dict lappend moves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Each net that loses pins to a new cell is routed anew.
proc reroute_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# One delay buffer per clock leaf net drives that net's late registers.
global_route -start_incremental
set count 0
dict for {net pins} $moves {
    insert_buffer -buffer_cell $eco_skew_buffer -load_pins $pins \
        -buffer_name eco_skew_$count -net_name eco_skew_$count
    reroute_net $net
    incr count
}
puts "eco: $count clock nets, [llength [concat {*}[dict values $moves]]] registers delayed"

# The later clock takes hold slack from the scan path into each of these
# registers, which has no logic, so a delay cell goes in front of its scan
# input. The functional inputs keep over 40 ps of hold slack.
set count 0
foreach clock_pin [concat {*}[dict values $moves]] {
    set scan_pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "name == SI"]
    set net [get_full_name [get_nets -of_objects $scan_pin]]
    insert_buffer -buffer_cell $eco_scan_delay -load_pins $scan_pin \
        -buffer_name eco_scan_$count -net_name eco_scan_$count
    reroute_net $net
    incr count
}
puts "eco: $count scan inputs delayed"

proc route_changes {} {
    global min_layer top_layer route_detail_iterations
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_detail_iterations -verbose 0
    global_connect
    if {![run_hook route_check]} {
        error "eco: no check of the routed wires for this router"
    }
}

route_changes

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

# The selection counts 30 ps for each buffer, but the delay follows the loads
# and the wire, and a BUFx2 on a leaf of seven registers took 49 ps at SS.
# Each buffer is therefore timed on its extracted wires. One whose latest
# register passes the bound becomes the weakest stronger buffer that brings it
# back, and where none does, the registers past the bound return to their
# leaf net.
set stronger [lmap drive {3 4 4f 5 6f 8} {string cat BUFx$drive _ASAP7_75t_$vt_primary}]

proc latest_load {buffer} {
    set latest 0
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

set block [ord::get_db_block]
set round 0
while 1 {
    extract_routed $build_dir/11_eco.spef $sdc_file
    incr round
    set bound [expr {[mean_clock_arrival clk] + $eco_port_skew}]
    set late {}
    foreach buffer [get_cells eco_skew_*] {
        if {[latest_load $buffer] > $bound} {
            lappend late $buffer
        }
    }
    puts "eco: round $round, bound [format %.1f $bound] ps, [llength $late] buffers past it"
    if {[llength $late] == 0 || $round > 3} {
        break
    }

    global_route -start_incremental
    foreach buffer $late {
        set name [get_full_name $buffer]
        set instance [$block findInst $name]
        set input_net [[$instance findITerm A] getNet]
        set output_net [[$instance findITerm Y] getNet]

        set master [get_property [get_lib_cells -of_objects $buffer] name]
        foreach candidate [lrange $stronger [expr {[lsearch $stronger $master] + 1}] end] {
            replace_cell $buffer $candidate
            if {[latest_load $buffer] <= $bound} {
                break
            }
        }
        set master [get_property [get_lib_cells -of_objects $buffer] name]
        puts "eco: $name is $master, latest register at [format %.1f [latest_load $buffer]] ps"

        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"] {
            set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
            if {$arrival > $bound} {
                set load [$block findITerm [get_full_name $pin]]
                $load disconnect
                $load connect $input_net
                puts "eco: [get_full_name $pin] back on [$input_net getName]"
            }
        }
        reroute_net [$input_net getName]
        if {[llength [$output_net getITerms]] == 1} {
            odb::dbInst_destroy $instance
            odb::dbNet_destroy $output_net
            puts "eco: $name removed"
        } else {
            reroute_net [$output_net getName]
        }
    }
    route_changes
}

report_clock_latency
report_stage_timing 11_eco extracted
save_stage 11_eco
