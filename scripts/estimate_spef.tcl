# ============================================================================
# estimate_spef.tcl : placement parasitics of a level as SPEF
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl

# A routed database is extracted by the flow, whose SPEF is read instead.
if {[[ord::get_db_block] designIsRouted]} {
    error "estimate_spef: $::env(CHECK_DB) is routed, use its extracted SPEF"
}
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "estimate_spef: [file size $::env(CHECK_SPEF)] bytes in $::env(CHECK_SPEF)"
