# ============================================================================
# top_outputs.tcl : setup slack of the tile's output ports at the top
# ============================================================================

# The released routed top, timed at the slow corner with the released tile
# views, gives each output port of the tile the least setup slack over the
# twelve tiles. Ports that reach no timed path are left out.

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

source $::env(FLOW_DIR)/arvika_ec_eco/released_top.tcl

eco_load_released_top [file rootname $::env(ECO_TOP_START)] SS

set least [dict create]
set tiles [get_cells -filter "ref_name == $tile_master"]
if {[llength $tiles] == 0} {
    error "top_outputs: no tile in the top"
}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        set port [get_property $pin lib_pin_name]
        if {![dict exists $least $port] || $slack < [dict get $least $port]} {
            dict set least $port $slack
        }
    }
}
if {[dict size $least] == 0} {
    error "top_outputs: no timed output pin of a tile"
}
set out [open $::env(ECO_TOP_OUTPUTS) w]
foreach port [lsort -dictionary [dict keys $least]] {
    puts $out [format "%s %.2f" $port [dict get $least $port]]
}
close $out
puts "top_outputs: [dict size $least] output ports, worst [format %.2f [lindex [lsort -real [dict values $least]] 0]] ps"
