# ============================================================================
# area_classes.tcl : cell area of a routed level by origin
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc value_of {values key default} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Synthesized cells, each flop counted as its scan twin
# ----------------------------------------------------------------------------

set netlist [open $::env(CHECK_NETLIST)]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
        if {[regexp $scan_plain $cell]} {
            set cell [regsub $scan_plain $cell $scan_twin]
        }
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "area_classes: no master $cell"
        }
        dict set synthesized $name [master_area $master]
    }
}
close $netlist
if {[dict size $synthesized] == 0} {
    error "area_classes: no cells read from $::env(CHECK_NETLIST)"
}

# ----------------------------------------------------------------------------
# Final cells by origin
# ----------------------------------------------------------------------------

# Instance name prefixes of the cells that the layout stages add
set prefixes {
    input    {port buffers}
    output   {port buffers}
    hold     {hold buffers}
    clkbuf   {clock tree}
    clkload  {clock tree}
    rebuffer {timing repair}
    split    {timing repair}
    wire     {timing repair}
    max_     {timing repair}
    clone    {timing repair}
    gate     {timing repair}
    eco      {routed changes}
}

set area  [dict create]
set count [dict create]
set other {}
set remaining $synthesized
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set cell_area [master_area $master]
    if {[dict exists $synthesized $name]} {
        dict incr count synthesized
        dict set area synthesized [expr {[value_of $area synthesized 0.0] + [dict get $synthesized $name]}]
        dict set area {timing repair} [expr {[value_of $area {timing repair} 0.0] + $cell_area - [dict get $synthesized $name]}]
        dict unset remaining $name
        continue
    }
    set class {}
    foreach {prefix label} $prefixes {
        if {[string match $prefix* $name]} {
            set class $label
            break
        }
    }
    if {$class eq {} && [regexp {^TIE} [$master getName]]} {
        set class {tie cells}
    }
    if {$class eq {}} {
        set class other
        lappend other "$name [$master getName]"
    }
    dict incr count $class
    dict set area $class [expr {[value_of $area $class 0.0] + $cell_area}]
}

# Synthesized cells that repair removed
dict for {name cell_area} $remaining {
    dict set area {timing repair} [expr {[value_of $area {timing repair} 0.0] - $cell_area}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set total 0.0
puts [format "core %.1f um2, %d synthesized cells removed" $core_area [dict size $remaining]]
puts [format "%-16s %7s %10s %8s" class cells area_um2 points]
foreach class {synthesized {port buffers} {hold buffers} {clock tree} {timing repair} {routed changes} {tie cells} other} {
    set class_area [value_of $area $class 0.0]
    set total [expr {$total + $class_area}]
    puts [format "%-16s %7d %10.1f %8.2f" $class [value_of $count $class 0] $class_area \
        [expr {100 * $class_area / $core_area}]]
}
puts [format "%-16s %7s %10.1f %8.2f" total {} $total [expr {100 * $total / $core_area}]]
foreach line [lrange $other 0 19] {
    puts "other: $line"
}
