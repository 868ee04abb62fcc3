# ============================================================================
# place_detail.tcl : port buffers, design repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_liberty [tile_lib SS]
read_liberty [trunk_lib SS]
load_stage 4_place_global
set_mesh_rc

# The SLVT library is read for the long-net repeaters alone.
set_dont_use *_ASAP7_75t_SL
run_hook placement

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect

check_placement -verbose
report_stage_timing 5_place_detail
report_long_nets 5_place_detail
save_stage 5_place_detail
write_verilog $build_dir/5_place_detail.v
