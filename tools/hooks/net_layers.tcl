# ============================================================================
# net_layers.tcl : router's own layer range for named nets
# ============================================================================

# Pairs of a net list and a layer list, from the stage
foreach {nets layers} $::net_layers {
    set_net_routing -layers [join $layers -] $nets
}
