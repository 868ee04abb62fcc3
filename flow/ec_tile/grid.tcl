# ============================================================================
# grid.tcl : M1 and M2 rails with M5 straps as the supply pins
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

load_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid tile -layers [list M1 M2]
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
