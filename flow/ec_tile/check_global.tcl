# ============================================================================
# check_global.tcl : constraint, macro and supply checks after placement
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

load_stage 4_place_global

set block [ord::get_db_block]
set faults 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

tee -variable messages {check_setup -verbose}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^Warning|WARNING|ERROR}]
foreach line $warnings {
    puts "constraints: $line"
}
incr faults [llength $warnings]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "macro: [$inst getName] is not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro: [$inst getName] lies outside the core"
        incr faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        if {[[$first getBBox] overlaps [$second getBBox]]} {
            puts "macro: [$first getName] overlaps [$second getName]"
            incr faults
        }
    }
}
puts "macros: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid itself is checked in its own stage, before the cells are placed.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
incr faults $open
if {$faults > 0} {
    error "checks: $faults faults after global placement"
}
puts "checks: constraints, macros and supplies clean"

# ----------------------------------------------------------------------------
# Netlist for equivalence
# ----------------------------------------------------------------------------

# The scan outputs are left out, as the RTL ties them and the chains are
# compared in shift mode only.
foreach bit [get_ports $scan_out*] {
    set bterm [$block findBTerm [get_full_name $bit]]
    odb::dbBTerm_destroy $bterm
}
write_verilog $build_dir/4_place_global.lec.v
