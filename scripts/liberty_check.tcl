# ============================================================================
# liberty_check.tcl : port timing of the tile, routed or by its view
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner  $::env(LIBERTY_CORNER)
set side    $::env(LIBERTY_SIDE)
set netlist $::env(LIBERTY_NETLIST)
set rows    $::env(LIBERTY_ROWS)
set slew    $::env(LIBERTY_SLEW)
set tile    $::env(TILE_NAME)
set period  941

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach tag {L R SL} {
    set vt [vt_name $tag]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
}

# The view is timed as the top sees it: one instance whose pins are the
# ports of a wrapper with the tile's own port list.
set file [open $netlist r]
set text [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
set names {}
foreach {line direction range name} $declarations {
    lappend names $name
}
if {![llength $names]} {
    error "liberty_check: no port declaration in $netlist"
}

if {$side eq "tile"} {
    read_verilog $netlist
    link_design $tile
    read_spef $::env(LIBERTY_SPEF)
} elseif {$side eq "view"} {
    read_liberty $::env(LIBERTY_VIEW)
    set wrapper $rows.wrapper.v
    set sink [open $wrapper w]
    puts $sink "module ${tile}_view ([join $names {, }]);"
    foreach {line direction range name} $declarations {
        puts $sink "  $direction $range$name;"
    }
    set connections [lmap name $names {string cat "." $name "(" $name ")"}]
    puts $sink "  $tile u_tile ([join $connections {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    link_design ${tile}_view
} else {
    error "liberty_check: LIBERTY_SIDE is tile or view, not '$side'"
}

# ----------------------------------------------------------------------------
# Conditions of both sides
# ----------------------------------------------------------------------------

# The derates are those of sign-off unless set otherwise, uncertainty is left
# out, and every port has a delay of 0, so a slack reads directly as a
# constraint or a delay.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set derate  $::env(LIBERTY_DERATE)
set_timing_derate -early [expr {1 - $derate}] -cell_delay -net_delay
set_timing_derate -late  [expr {1 + $derate}] -cell_delay -net_delay
set_case_analysis 0 [get_ports scan_en]
set_input_transition $slew [all_inputs]
set_load 3 [all_outputs]

set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en)$}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]

# ----------------------------------------------------------------------------
# Worst slack of each port
# ----------------------------------------------------------------------------

proc port_slack {direction port check} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set sink [open $rows w]
set count 0
foreach {direction ports} [list from $inputs to $outputs] {
    set kind [expr {$direction eq "from" ? "in" : "out"}]
    foreach port $ports {
        foreach check {setup hold} {
            set slack [port_slack $direction $port $check]
            if {$slack eq ""} {
                puts $sink "$port\t$kind\t$check\tunconstrained"
            } else {
                puts $sink [format "%s\t%s\t%s\t%.4f" $port $kind $check $slack]
            }
            incr count
        }
    }
}
close $sink
puts "liberty_check: $side at $corner, $count port slacks written to $rows"
