diff --git a/flow/ec_tile_eco/cone.tcl b/flow/ec_tile_eco/cone.tcl
index 0d51dbb..66ea8f0 100644
--- a/flow/ec_tile_eco/cone.tcl
+++ b/flow/ec_tile_eco/cone.tcl
@@ -94,6 +94,49 @@ puts "eco: the nets of $top_outputs output ports keep a wider spacing"
 
 source $::env(ECO_EDITS)
 
+# Released nets that a register drives and the new cones read: the least
+# setup slack over the released pins that they keep, taken before the edit.
+# The cones' own registers and the removed cells do not count, so a net
+# whose released loads all go with the old cone is not listed.
+set removed_names [dict create]
+foreach name $eco_removed {
+    dict set removed_names $name 1
+}
+set kept_setup [dict create]
+set slow_loads [dict create]
+foreach connection $eco_connections {
+    lassign $connection inst_name pin kind net_name
+    if {$kind ne "old" || [dict exists $kept_setup $net_name]} {
+        continue
+    }
+    set net [$block findNet $net_name]
+    if {$net eq "NULL"} {
+        continue
+    }
+    set least ""
+    set shared 0
+    foreach iterm [$net getITerms] {
+        set name [[$iterm getInst] getName]
+        if {[dict exists $removed_names [string map {\\ {}} $name]]} {
+            set shared 1
+            continue
+        }
+        if {![$iterm isInputSignal]} {
+            continue
+        }
+        set slack [get_property [get_pins "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"] slack_max]
+        if {$slack ne "" && $slack < 1e20 && ($least eq "" || $slack < $least)} {
+            set least $slack
+        }
+        if {$slack ne "" && $slack >= $eco_isolate_move_setup} {
+            dict lappend slow_loads $net_name [list $name [[$iterm getMTerm] getName]]
+        }
+    }
+    if {$least ne "" && !$shared} {
+        dict set kept_setup $net_name $least
+    }
+}
+
 proc eco_inst {name} {
     set inst [[ord::get_db_block] findInst $name]
     if {$inst eq "NULL"} {
@@ -215,10 +258,13 @@ set isolation_master [$db findMaster $eco_isolation_buffer]
 if {$isolation_master eq "NULL"} {
     error "eco: no master $eco_isolation_buffer"
 }
+set register_isolation_master [$db findMaster $eco_register_isolation_buffer]
+if {$register_isolation_master eq "NULL"} {
+    error "eco: no master $eco_register_isolation_buffer"
+}
 set isolation_cells {}
 foreach net_name [lsort [dict keys $leaf_nets]] {
-    if {![dict exists $released_setup $net_name]
-        || [dict get $released_setup $net_name] >= $eco_isolate_setup} {
+    if {![dict exists $released_setup $net_name]} {
         continue
     }
     set net [eco_net $net_name]
@@ -240,11 +286,27 @@ foreach net_name [lsort [dict keys $leaf_nets]] {
             set from_port 1
         }
     }
-    if {!$from_port} {
-        continue
+    if {$from_port} {
+        if {[dict get $released_setup $net_name] >= $eco_isolate_setup} {
+            continue
+        }
+        set master $isolation_master
+    } else {
+        if {![dict exists $kept_setup $net_name]
+            || [dict get $kept_setup $net_name] >= $eco_isolate_register_setup
+            || ![[$driver getMaster] isSequential]} {
+            continue
+        }
+        set master $register_isolation_master
+        if {[dict exists $slow_loads $net_name]} {
+            foreach load [dict get $slow_loads $net_name] {
+                lassign $load inst_name mterm_name
+                lappend loads [[eco_inst $inst_name] findITerm $mterm_name]
+            }
+        }
     }
     set index [llength $isolation_cells]
-    set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$index]
+    set buffer [odb::dbInst_create $block $master eco_isolation_$index]
     set out [odb::dbNet_create $block eco_isolation_net_$index]
     foreach iterm $loads {
         $iterm disconnect
diff --git a/flow/ec_tile_eco/place.tcl b/flow/ec_tile_eco/place.tcl
index 1c10d96..7139bb3 100644
--- a/flow/ec_tile_eco/place.tcl
+++ b/flow/ec_tile_eco/place.tcl
@@ -38,6 +38,23 @@ set statuses [eco_lock_start $start]
 # The placer spreads the new cells over the free sites around their nets,
 # where averaging alone stacked them and legalizing moved 883 of them by up
 # to 10 um.
+set complex {}
+foreach inst [[ord::get_db_block] getInsts] {
+    if {[dict exists $start [string map {\\ {}} [$inst getName]]] || [$inst getPlacementStatus] eq "LOCKED"} {
+        continue
+    }
+    set inputs 0
+    foreach mterm [[$inst getMaster] getMTerms] {
+        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
+            incr inputs
+        }
+    }
+    if {$inputs >= $eco_complex_inputs} {
+        lappend complex [$inst getName]
+    }
+}
+puts "eco: [llength $complex] new cells of $eco_complex_inputs or more inputs padded by $eco_complex_padding sites"
+set_placement_padding -instances [get_cells $complex] -left $eco_complex_padding -right $eco_complex_padding
 global_placement -skip_initial_place -density $eco_place_density
 detailed_placement
 check_placement -verbose
@@ -51,9 +68,16 @@ report_cone placed
 
 set routed [eco_routed_pins]
 eco_hold_start $start 1
+foreach inst [[ord::get_db_block] getInsts] {
+    if {[string match eco_isolation_* [$inst getName]]} {
+        $inst setDoNotTouch 1
+    }
+}
 
 repair_design
-repair_timing -setup -setup_margin $eco_setup_margin
+set held_ends [eco_focus_setup $start]
+repair_timing -setup -setup_margin $eco_place_setup_margin
+eco_unfocus_setup $held_ends
 unset_dont_use $hold_cells
 repair_timing -hold -hold_margin $eco_hold_margin
 set_dont_use $hold_cells
diff --git a/flow/ec_tile_eco/repair.tcl b/flow/ec_tile_eco/repair.tcl
index 87431fd..bf4ff75 100644
--- a/flow/ec_tile_eco/repair.tcl
+++ b/flow/ec_tile_eco/repair.tcl
@@ -42,7 +42,9 @@ foreach net [[ord::get_db_block] getNets] {
     }
 }
 
-repair_timing -setup -setup_margin $eco_setup_margin
+set held_ends [eco_focus_setup $start]
+repair_timing -setup -setup_margin $eco_route_setup_margin
+eco_unfocus_setup $held_ends
 unset_dont_use $hold_cells
 repair_timing -hold -hold_margin $eco_hold_margin
 set_dont_use $hold_cells
diff --git a/flow/ec_tile_eco/settings.tcl b/flow/ec_tile_eco/settings.tcl
index ca44ec6..0fdf30d 100644
--- a/flow/ec_tile_eco/settings.tcl
+++ b/flow/ec_tile_eco/settings.tcl
@@ -17,18 +17,40 @@ set eco_start_def   [file rootname $eco_start].def
 set eco_place_rounds 30
 set eco_place_density 0.70
 
+# Placement keeps two free sites beside each new cell of six or more
+# inputs. In trials without it, the router left spacing faults at the pins
+# of a new OA331 gate that reads one net on two pins, below a row of
+# released cells and held wires, in three tries each time.
+set eco_complex_inputs  6
+set eco_complex_padding 2
+
 # Released nets behind an input port's buffer whose driver has less setup
 # slack than this (ps) feed the new cones through a buffer of their own,
 # placed at the driver.
 set eco_isolate_setup    30
 set eco_isolation_buffer BUFx4f_ASAP7_75t_$vt_primary
 
-# Repair aims past zero by the released routed margin. Aims of 20, 25 and
-# 35 ps were tried on the routed change and left less sign-off slack on the
-# new increment paths, since the repair then buffered the nets that they
-# share with the products.
-set eco_setup_margin $route_setup_margin
-set eco_hold_margin  $hold_margin
+# A released net that a register drives, whose released loads all stay and
+# have less setup slack than this at their pins (ps), feeds the new cones
+# through a buffer too, and that buffer also takes over the released loads
+# that have more slack than eco_isolate_move_setup, so that the register
+# drives less than in the release. The power estimates are such registers:
+# their update runs through a ripple of weak full adders whose every stage
+# slows with the slew at the register, and three new pins on the register
+# alone cost 11 ps there at the placement estimate of a trial.
+set eco_isolate_register_setup   100
+set eco_isolate_move_setup       100
+set eco_register_isolation_buffer BUFx4_ASAP7_75t_$vt_primary
+
+# Repair aims past zero by the released routed margin, except where the
+# repair of the change is aimed at the cone's own paths alone (see
+# eco_focus_setup): at placement 35 ps and on the routed change 40 ps, since
+# the flat timing of the trials, with the kit's via resistance, came out 20
+# to 30 ps below the placement estimate on the U stage.
+set eco_setup_margin       $route_setup_margin
+set eco_place_setup_margin 35
+set eco_route_setup_margin 40
+set eco_hold_margin        $hold_margin
 
 # ----------------------------------------------------------------------------
 # Route
@@ -168,3 +190,82 @@ proc eco_hold_start {start value} {
         }
     }
 }
+
+# ----------------------------------------------------------------------------
+# Repair aimed at the change
+# ----------------------------------------------------------------------------
+
+# Ends of the paths that the change made: the changed and the new registers'
+# data pins
+proc eco_cone_ends {} {
+    return [get_pins -hierarchical {u_adapt.accumulators*/D u_adapt.increments*/D}]
+}
+
+# Setup repair of the change sees only the paths to the cone's registers.
+# Every other end is released and held: its cells and wires cannot change,
+# and its misses at the placement estimate (scan_out[2] at -16.9 ps) made
+# the repair stop early and take its steps back. The released ends are
+# taken out of setup timing for the repair alone; the exception is removed
+# again in the same session, before any timing is reported or saved, and no
+# constraint file holds it. Since the repair then no longer sees the
+# released paths, every net that still feeds a released cell's timed input
+# is held too, whether or not the change took its wire up, so that no
+# buffer or move of the repair can slow a released path. Returns what to
+# restore.
+proc eco_focus_setup {start} {
+    set cone [dict create]
+    foreach pin [eco_cone_ends] {
+        dict set cone [get_full_name $pin] 1
+    }
+    set ends {}
+    foreach pin [all_registers -data_pins] {
+        if {![dict exists $cone [get_full_name $pin]]} {
+            lappend ends $pin
+        }
+    }
+    set ends [concat $ends [all_outputs]]
+    set_false_path -setup -to $ends -comment "repair of the change only; removed after the repair"
+    set nets {}
+    set cells {}
+    foreach net [[ord::get_db_block] getNets] {
+        if {[$net isSpecial]} {
+            continue
+        }
+        set released 0
+        foreach iterm [$net getITerms] {
+            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}
+                && [dict exists $start [string map {\\ {}} [[$iterm getInst] getName]]]} {
+                set released 1
+                break
+            }
+        }
+        if {!$released} {
+            continue
+        }
+        if {![$net isDoNotTouch]} {
+            $net setDoNotTouch 1
+            lappend nets $net
+        }
+        # A new cell that such a net feeds keeps its size, so that its input
+        # load on the released path stays as placed.
+        foreach iterm [$net getITerms] {
+            set inst [$iterm getInst]
+            if {[$iterm isInputSignal] && ![$inst isDoNotTouch]} {
+                $inst setDoNotTouch 1
+                lappend cells $inst
+            }
+        }
+    }
+    return [list $ends $nets $cells]
+}
+
+proc eco_unfocus_setup {held} {
+    lassign $held ends nets cells
+    unset_path_exceptions -setup -to $ends
+    foreach net $nets {
+        $net setDoNotTouch 0
+    }
+    foreach inst $cells {
+        $inst setDoNotTouch 0
+    }
+}
