# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one level, mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
set output      $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The sequential libraries are the copies whose clock gates pass the clock
# with the test enable held at 1 (scripts/liberty_gate_arcs.py), as sign-off
# times them; with the kit's own, shift leaves every register behind a clock
# gate untimed.
foreach tag {L R SL} {
    set vt [vt_name $tag]
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints with their clock references
# ----------------------------------------------------------------------------

# One corner is loaded, so each reference is resolved at this corner alone,
# as sign-off resolves it.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set written $output.written
write_sdc -digits 3 $written
set file [open $written r]
set lines [split [read $file] "\n"]
close $file

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a register clock pin
proc edge_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
    if {![regexp $pattern $text -> early late] ||
        ![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff_sdc: no rising arrival of $clock at $pin in '$text'"
    }
    return [list $early $late]
}

set port_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
set others {}
set delays [dict create]
set references [dict create]
foreach line $lines {
    if {[regexp $port_pattern $line -> direction value clock side pin port]} {
        if {![dict exists $references $clock,$pin]} {
            dict set references $clock,$pin [edge_arrival $pin $clock]
        }
        lassign [dict get $references $clock,$pin] early late

        # The timer takes the reference's late arrival for a -max delay and
        # its early arrival for a -min delay, at inputs and at outputs alike.
        set arrival [expr {$side eq "max" ? $late : $early}]
        if {$direction eq "input"} {
            set resolved [expr {$value + $arrival}]
        } else {
            set resolved [expr {$value - $arrival}]
        }
        dict lappend delays [list $direction $clock $side [format %.3f $resolved]] $port
    } elseif {[string match *-reference_pin* $line]} {
        error "handoff_sdc: a reference that this script cannot resolve: $line"
    } elseif {![string match #* $line] && [string trim $line] ne ""} {
        lappend others $line
    }
}
if {![dict size $delays]} {
    error "handoff_sdc: $constraints gives no port delay against a clock reference"
}

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------

# A whole bus with one delay is written as one pattern.
proc port_patterns {ports} {
    set buses [dict create]
    set singles {}
    foreach port $ports {
        if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
            dict lappend buses $bus $port
        } else {
            lappend singles $port
        }
    }
    set patterns $singles
    dict for {bus bits} $buses {
        if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
            lappend patterns "$bus\[*\]"
        } else {
            lappend patterns {*}[lsort -dictionary $bits]
        }
    }
    return [join [lsort -dictionary $patterns] " "]
}

set sink [open $output w]
puts $sink "# [string repeat = 76]"
puts $sink "# [file tail $output] : $mode constraints at $corner, references resolved"
puts $sink "# [string repeat = 76]"
puts $sink ""
puts $sink "# Generated by scripts/handoff_sdc.tcl from [file tail $constraints] on the"
puts $sink "# routed layout [file tail $::env(HANDOFF_DEF)] with its parasitics. Do not edit. The"
puts $sink "# reasons for its exceptions are given in [file tail $constraints]."
puts $sink "#"
puts $sink "# Port delays count from the clock edge at its port. An input"
puts $sink "# delay is the budget plus the arrival at the register nearest the mean"
puts $sink "# register arrival, and an output delay is the budget less it. A -max delay"
puts $sink "# takes the late arrival and a -min delay the early one:"
dict for {key times} $references {
    lassign [split $key ,] clock pin
    lassign $times early late
    puts $sink [format "#   %-5s %9.3f ps early %9.3f ps late  %s" $clock $early $late $pin]
}
puts $sink ""
puts $sink "# [string repeat - 76]"
puts $sink "# Constraints as read"
puts $sink "# [string repeat - 76]"
puts $sink ""
puts $sink [join $others "\n"]
puts $sink ""
puts $sink "# [string repeat - 76]"
puts $sink "# Port delays"
puts $sink "# [string repeat - 76]"
puts $sink ""
foreach key [lsort [dict keys $delays]] {
    lassign $key direction clock side value
    set ports [port_patterns [dict get $delays $key]]
    puts $sink "set_${direction}_delay $value -clock \[get_clocks {$clock}\] -$side -add_delay \[get_ports {$ports}\]"
}
close $sink
file delete $written

puts "handoff_sdc: [dict size $delays] port delay groups, [dict size $references] references, written to $output"
