# ============================================================================
# place_global.tcl : global placement and scan chain stitching
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

load_stage 3_grid

global_placement -timing_driven -density $place_density

# The chains follow the placed flops, then placement takes up the new nets.
set lengths [scan_stitch_chains $scan_twin_master $scan_chains \
    $scan_in $scan_out $scan_band $scan_buffer]
puts "scan: chains of [join $lengths {, }] flops"
global_connect
global_placement -incremental -density $place_density

report_stage_timing 4_place_global
save_stage 4_place_global
write_verilog $build_dir/4_place_global.v
