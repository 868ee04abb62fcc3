# ============================================================================
# route_repair.tcl : router's own repair loop on extracted wires
# ============================================================================

# Each round extracts, repairs, places, routes again and is taken back if it
# loses, so the stage needs no loop of its own. Near misses also get rounds
# of small gains, which move the clocks of late registers.
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::hold_margin -all_gains \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $::route_detail_iterations]
