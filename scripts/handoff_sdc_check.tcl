# ============================================================================
# handoff_sdc_check.tcl : port slacks under a stand-alone hand-off SDC
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)
set rows   $::env(CHECK_ROWS)

# ----------------------------------------------------------------------------
# Netlist, views and parasitics
# ----------------------------------------------------------------------------

# The sequential libraries are the copies whose clock gates pass the clock
# with the test enable held at 1 (scripts/liberty_gate_arcs.py), as sign-off
# times them; with the kit's own, shift leaves every register behind a clock
# gate untimed.
foreach tag {L R SL} {
    set vt [vt_name $tag]
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# The file must stand without the sign-off procedures, so it may source
# nothing and name no clock reference pin.
set file [open $sdc r]
set text [read $file]
close $file
foreach word {source -reference_pin at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        error "handoff_sdc_check: [file tail $sdc] uses '$word'"
    }
}
read_sdc $sdc
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        error "handoff_sdc_check: $command is defined in this session"
    }
}

# ----------------------------------------------------------------------------
# Worst path to each endpoint
# ----------------------------------------------------------------------------

set sink [open $rows w]
set count 0
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $sink [format "%s\t%s\t%s\t%.6f" $side $finish $start [get_property $end slack]]
        incr count
    }
}
close $sink
puts "handoff_sdc_check: $count endpoints written to $rows"
