# ============================================================================
# route_check.tcl : router's own check of the routed wires
# ============================================================================

# The rule checker's markers are mended where it can, then the wires are
# traced for opens by metal alone.
tee -variable ::route_check_log {detailed_route -check_only}
if {![regexp {Number of violations = ([0-9]+)} $::route_check_log -> markers]} {
    error "route check: the rule checker gave no count"
}
if {$markers > 0} {
    set markers [finish_route]
}
set faults [check_wiring]
puts "route check: $markers markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
    error "route check: $markers markers and $faults wiring faults"
}
