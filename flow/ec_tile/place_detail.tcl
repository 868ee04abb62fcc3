# ============================================================================
# place_detail.tcl : design repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

load_stage 4_place_global

# Every port gets its own buffer, so that no port drives logic or is loaded
# by it directly, and later repairs keep these buffers.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
report_stage_timing 5_place_detail
save_stage 5_place_detail
write_verilog $build_dir/5_place_detail.v
