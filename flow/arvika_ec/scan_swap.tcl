# ============================================================================
# scan_swap.tcl : plain flip-flops of the top to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_liberty [tile_lib SS]
load_stage 1_floorplan

set swapped [scan_swap_flops $scan_plain $scan_twin $scan_enable]
puts "scan: $swapped flops swapped"

set left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "scan: $left flops or latches have no scan twin"
}

save_stage 2_scan_swap
