# ============================================================================
# synth_ec_tile.tcl : synthesis of the echo canceller tile
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set out       $::env(SYNTH_OUT)
set sources   $::env(SYNTH_FILES)
set sdc       $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty -dont_use $synth_dont_use {*}[corner_libs SS]
set_thread_count 8

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its flip-flop and polarity, so that layout,
# equivalence and the scan chains see the registers that the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options {}
foreach parameter $::env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
# The register file keeps its borders, so that its cells carry their unit's
# name for the fence. A count per unit keeps every module.
if {$::env(SYNTH_KEEP) eq "all"} {
    set_keep_hierarchy -all
} elseif {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_rtl -top $::env(TILE_NAME) -include $::env(RTL_DIR) {*}$options {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# tree's latency is not charged to the port paths.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results > $out/synth.results
report_cell_usage > $out/synth.cells
write_netlist -flat -paths $out/synth.v
