# ============================================================================
# handoff_spef.tcl : parasitics of a routed level for hand-off
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

# The layout is read from its DEF, because the router's extractor leaves
# cut resistance out whatever the technology says.
read_lef $tech_lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The extractor takes cut resistance from the technology, which the kit's LEF
# leaves at zero. The kit's RC settings give it per via layer in kilohms, so
# they are read from there and set on the technology in ohms. Without them
# the clock tree of the top reads about 16 ps faster at SS than at sign-off.
set technology [[ord::get_db] getTech]
set settings [open $platform_dir/setRC.tcl r]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [$technology findLayer $via]
        if {$layer eq "NULL"} {
            error "handoff_spef: via layer $via of the kit's RC settings is not in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "handoff_spef: no via resistance found in $platform_dir/setRC.tcl"
}
puts "via layers with resistance: $cuts"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
