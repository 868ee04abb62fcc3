# ============================================================================
# stage.tcl : loading and saving the checkpoints of a stage
# ============================================================================

proc read_libraries {corner} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Every warning of the constraints stops the flow, so that a constraint that
# matches nothing never passes unseen. Behind a clock tree the constraints
# time the design while they are read, so the notes on arcs that the fast
# RVT library names differently from the slow one (STA-1122) appear here and
# are not counted.
proc read_constraints {sdc} {
    global platform_dir dont_use_cells
    tee -variable messages [list read_sdc $sdc]
    set lines [lsearch -all -inline -not -regexp [split $messages \n] {STA-1122}]
    set faults [lsearch -all -inline -regexp $lines {WARNING|ERROR}]
    if {[llength $faults]} {
        error "constraints: [llength $faults] warnings in $sdc"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# With several corners, each one's libraries are read under its own name, so
# that repair sees setup and hold at all of them.
proc load_stage {name {corners SS}} {
    global build_dir sdc_file
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
    }
    read_db $build_dir/$name.odb
    read_constraints $sdc_file
}

# The database is for the next stage, the DEF for pictures and other tools.
proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Settings of the tool itself, where the tool set gives a hook for this point.
# Returns 1 when a hook was run.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set file $::env(FLOW_HOOKS)/$name.tcl
        if {[file exists $file]} {
            source $file
            return 1
        }
    }
    return 0
}

# Extraction of the routed wires, handed to the timer through SPEF. Given
# the constraints, they are read again afterwards, because the port budgets
# take the register nearest the mean clock arrival as their reference, and
# that register moves by 15 ps and more once the wires count. Sign-off
# chooses it on extracted wires too.
proc extract_routed {spef {sdc ""}} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    if {$sdc ne ""} {
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
}

# Parasitics are estimated from the placement, or from the global routes, or
# taken as they stand once the wires are extracted.
proc report_stage_timing {name {parasitics placement}} {
    global build_dir
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    set file $build_dir/$name.timing.rpt
    report_tns > $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -path_delay min >> $file
    report_design_area >> $file
}
