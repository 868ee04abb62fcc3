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
# matches nothing never passes unseen.
proc read_constraints {sdc} {
    global platform_dir dont_use_cells
    tee -variable messages [list read_sdc $sdc]
    set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
    if {[llength $faults]} {
        error "constraints: [llength $faults] warnings in $sdc"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    global build_dir sdc_file
    foreach lib [corner_libs SS] {
        read_liberty $lib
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

# Settings of the tool itself, where the tool set gives a hook for this point
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set file $::env(FLOW_HOOKS)/$name.tcl
        if {[file exists $file]} {
            source $file
        }
    }
}

proc report_stage_timing {name} {
    global build_dir
    estimate_parasitics -placement
    set file $build_dir/$name.timing.rpt
    report_tns > $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -path_delay min >> $file
    report_design_area >> $file
}
