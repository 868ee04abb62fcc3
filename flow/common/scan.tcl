# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Replaces every plain flop with its scan twin under the same name. The twin
# has two more pins, so the instance is made anew and its nets and fence
# group are moved over.
proc scan_swap_flops {plain_pattern twin_pattern enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} {
        error "scan: no net on port $enable_port"
    }

    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![regexp $plain_pattern $plain]} {
            continue
        }
        set twin [$db findMaster [regsub $plain_pattern $plain $twin_pattern]]
        if {$twin eq "NULL"} {
            error "scan: no scan twin of $plain"
        }

        set name  [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Sorts the scan flops into horizontal stripes of equal count, one chain each,
# and orders each stripe as a serpentine over bands of the given height.
proc scan_stitch_chains {twin_master_pattern chain_count in_port out_port band buffer_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $twin_master_pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

    set band_dbu [expr {round($band * $dbu)}]
    set buffer [$db findMaster $buffer_master]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]

        # Serpentine order inside the stripe
        set rows {}
        foreach flop [lrange $flops $first $last] {
            dict lappend rows [expr {[lindex $flop 2] / $band_dbu}] $flop
        }
        set order {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set members [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} {
                set members [lreverse $members]
            }
            lappend order {*}$members
            set forward [expr {!$forward}]
        }

        # Scan input, then each flop from the one before
        set source [scan_port_net $block "$in_port\[$chain\]"]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $source
            set source [scan_output_net $block $inst]
        }

        # Scan output through a buffer, in place of the RTL's tie
        set port_net [scan_port_net $block "$out_port\[$chain\]"]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[scan_unused $driver]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$cell findITerm A] connect $source
        [$cell findITerm Y] connect $port_net
        set tail [lindex $order end 0]
        $cell setLocation {*}[$tail getLocation]
        $cell setPlacementStatus PLACED

        lappend lengths [llength $order]
    }
    return $lengths
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan: port $name has no net"
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc scan_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
