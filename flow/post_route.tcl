# ============================================================================
# post_route.tcl  Timing and slew repair on the routed database
# ============================================================================

# Global routing's estimates miss the routed wires: in run F1 the slow-corner
# setup slack read -138 ps after repair there and -208.9 ps on the extracted
# routed block, with 231 pins over the slew limit. This stage extracts the
# routed block as sign-off does, repairs slew, setup and hold on those
# parasitics, legalizes only the cells it added or resized, and gives new
# guides only to the nets whose pins changed or moved, whose wires it
# removes. The detailed router keeps every other wire as its starting point,
# but its first pass still visits the whole die: on F1's routed database
# (132 cells added, 744 changed, 2,329 nets to reroute) that pass took about
# 25 minutes at 8 threads and ended near 8,500 violations.
#
# POST_ROUTE_STEP=repair stops before detailed routing and writes the
# repaired database, so that a repair can be judged in minutes.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set repair_step ""
if {[info exists ::env(POST_ROUTE_STEP)]} {
  set repair_step $::env(POST_ROUTE_STEP)
}

read_db $build_dir/5_route.odb
read_timing_views
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc write_report {file_name lines} {
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, so it runs
# in a child session (extract.tcl) on the database as written.
set script_dir [file dirname [info script]]
proc extract_routed {database name} {
  global build_dir script_dir
  set spef $build_dir/$name.spef
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit \
    $script_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Nets that the repair changes are estimated from placement; every other net
# keeps its extracted parasitics.
set_parasitic_estimates
estimate_parasitics -placement
extract_routed $build_dir/5_route.odb 5_3_post_route_extracted
set ::clock_tree_built 1
read_constraints

puts "Routed block before repair:"
report_scene_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_3_post_route_electrical_before.rpt

# ----------------------------------------------------------------------------
# What the repair may change
# ----------------------------------------------------------------------------

# The kit's Vt flavours of a cell share one footprint and one set of pin
# shapes (their LEF macros differ only in the implant layers of the
# obstructions), so a swap between flavours moves no pin and needs no new
# wire. A cell's footprint is its master's name without the flavour.
proc footprint {master_name} {
  regsub {_(L|R|SL)$} $master_name {} name
  return $name
}

# Each instance's footprint and origin, and each net's pins, before repair
proc instance_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set instances_before [instance_state]
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair keeps registers at their size and high-fanout nets as they
# are. A resized register, or a buffered or resized driver of a net like
# scan enable, would send a net of thousands of pins to the router, whose
# pin access in this incremental mode covers only the pins of changed
# cells: in the first tries of this stage on F3 the router stopped on scan
# flops' SE pins (DRT-1231) once the scan enable net had been taken up.
# Registers keep their drive strength through the dont-use list (a Vt swap
# keeps the footprint); instances cannot be kept with dont-touch, since
# hold repair must buffer their inputs (ODB-0370). High-fanout nets are
# kept from buffering, and a driver of one that the repair resized to
# another footprint is put back after the repair.
set high_fanout_pins 50
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_* */DFFHQNx2_* */DFFHQNx3_*}]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  if {[llength [$net getITerms]] > $high_fanout_pins} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "Kept from buffering: [llength $kept_nets] nets over $high_fanout_pins pins"

# Slew is repaired with a margin of 10%: F3's repair left five pins 0.1 to
# 20.6 ps over the 320 ps limit once the changed nets were routed and
# extracted, on nets of two to six pins.
repair_design -slew_margin 10
# Setup is repaired with a margin of 30 ps, as at global routing: the nets
# that the repair changes are judged on placement estimates, which were
# 93 ps optimistic on average over F5's failing paths (correlation K3), and
# F3's repair, aimed at 0 ps, read +0.54 ps on them and -31.17 ps once
# they were routed and extracted.
repair_timing -setup -setup_margin 30 -max_iterations 400 -verbose
# The kit's delay cells serve hold repair alone, as at global routing
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_passes 10 -max_iterations 2000 -verbose
set_dont_use [get_lib_cells */HB*]

set restored 0
foreach net $kept_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set before [lindex [dict get $instances_before $name] 0]
    if {[footprint $master] ne $before} {
      set flavour [regsub {^.*(_(L|R|SL))$} $master {\1}]
      $inst swapMaster [[ord::get_db] findMaster $before$flavour]
      incr restored
    }
  }
  $net setDoNotTouch 0
}
puts "Cells on high-fanout nets put back to their footprint: $restored"

# Only cells that the repair added or resized to another footprint are
# legalized: the rest, Vt swaps included, keep their routed places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $instances_before $name] &&
      [lindex [dict get $instances_before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is rerouted when its pins changed, or when one of its cells is new,
# moved or resized to another footprint. The first try of this stage on F3
# also rerouted every net of a cell that was only swapped to another Vt
# flavour, scan enable and resets among them.
set changed_instances {}
set instances_after [instance_state]
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    dict set changed_instances $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {$reroute} {
    lappend changed_nets $name
  }
}
set large_nets {}
foreach name $changed_nets {
  set pins [llength [[$block findNet $name] getITerms]]
  if {$pins > $high_fanout_pins} {
    lappend large_nets "$name ($pins pins)"
  }
}
set added 0
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name]} {
    incr added
  }
}
set lines [list \
  "instances added       $added" \
  "instances changed     [expr {[dict size $changed_instances] - $added}]" \
  "nets rerouted         [llength $changed_nets]" \
  "of them over $high_fanout_pins pins  [llength $large_nets] $large_nets"]
write_report $report_dir/5_3_post_route_changes.rpt $lines

puts "Repaired block, changed nets on placement estimates:"
report_scene_slack

# ----------------------------------------------------------------------------
# Global routing of the changed nets
# ----------------------------------------------------------------------------

# The repair runs before incremental global routing starts, since with it
# started the repair's estimates stop on routes loaded from the database
# (GRT-0703). The changed nets are then marked for the incremental router
# (reroute.tcl), so that every other net keeps its guides and, in detailed
# routing, its wires.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental
set renewed [mark_nets_for_reroute $block $changed_nets]
puts "Nets made again for the incremental router: $renewed"
global_route -end_incremental -congestion_report_file $report_dir/5_3_post_route_congestion.rpt
check_reroute_guides $block $changed_nets
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every scan enable net is routed afresh (reroute.tcl)
set scan_enable_nets [clear_scan_enable_wires $block]
check_reroute_guides $block $scan_enable_nets
lappend lines "scan enable nets rerouted [llength $scan_enable_nets]"
write_report $report_dir/5_3_post_route_changes.rpt $lines

if {$repair_step eq "repair"} {
  write_db $build_dir/5_3_post_route_repair.odb
  exit
}

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------

# The router can stop on a pin that has no access point left (DRT-1231),
# on a net that the repair did not touch but whose wires now block a moved
# neighbour. The wires of the nets named are then removed as well and the
# router runs again, at most four times. The router names the pin only in
# its log ("Pin INSTANCE/PIN does not have access point"), so its output is
# kept in a string while it runs; the error itself reads only "DRT-1231".
proc blocked_pin_nets {log} {
  global block
  set nets {}
  foreach {match pin_path} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    # The log gives the database's name, brackets escaped as stored
    set slash [string last / $pin_path]
    set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "Detailed routing: no instance for blocked pin $pin_path"
      continue
    }
    set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  dict keys $nets
}

set lifted_rules [lift_clock_rules $block]

# The violation report is written after every pass, so that violations
# that the passes do not lower can be located while the router runs (F5's
# router kept 5,181 M1 spacing violations from its first pass to its third).
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $report_dir/5_3_post_route_drc.rpt \
      -drc_report_iter_step 1 \
      -verbose 1
  } message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked {}
  foreach name [blocked_pin_nets $router_log] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      lappend blocked $name
    } else {
      puts "Detailed routing: blocked pin on $name, whose wires were already removed"
    }
  }
  if {$attempt >= 4 || ![llength $blocked]} {
    error $message
  }
  puts "Detailed routing stopped on [llength $blocked] nets without pin access, rerouted with them: $blocked"
  foreach name $blocked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations [drt::detailed_route_num_drvs]
restore_clock_rules $lifted_rules
global_connect
write_db $build_dir/5_3_post_route.odb

# ----------------------------------------------------------------------------
# The routed result, extracted as before
# ----------------------------------------------------------------------------

extract_routed $build_dir/5_3_post_route.odb 5_3_post_route_final
read_constraints
puts "Routed block after repair:"
report_scene_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_3_post_route_electrical_after.rpt
lappend lines "router violations     $violations"
write_report $report_dir/5_3_post_route_changes.rpt $lines
