# ============================================================================
# global_route.tcl  Global routing settings, trial routes and their repairs
# ============================================================================
#
# Sourced by the placement, clock tree and route stages. The placement and
# clock tree stages repair timing on a trial global route, routed as the
# route stage will route the block, and not on one resistance and one
# capacitance per micron for every signal net: on F9's routed block that
# single figure read the 25 worst paths' WNS 83.5 ps below their extraction
# and 6 of the 25 paths within 30 ps, while the global routes read the WNS
# 8 ps above it and 16 of the 25 within 30 ps (runs/correlation.rst, K6
# and K7). The figure errs both ways: long runs on M6 and M7 read slow, and
# high-fanout nets that detour read 90 to 100 ps fast at any scale.
# The route stage starts afresh from the clock tree database, so each
# trial's guides are cleared before its stage writes its database.

# M2 carries the cell pins and their escapes, and the macro buses leave the
# channels on M3 and M4, so those layers keep more room than the upper ones.
proc set_global_routing_adjustments {} {
  foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Critical nets are routed first and on the low-resistance layers. On F2's
# netlist a fresh route read -231.8 ps WNS plain and -57.6 ps so, with no
# overflow, where placement estimates read -54.6 ps (runs/correlation.rst).
proc route_timing_driven {congestion_file} {
  global_route -congestion_report_file $congestion_file -allow_congestion -verbose \
    -critical_nets_percentage 10 -resistance_aware
}

# Each repair is followed by legalization and new routes for the nets that
# it changed, and then judged again on global-route parasitics: in run F2
# setup read -90.9 ps after its repair and -403.1 ps once the hold buffers
# were legalized and their nets routed, with 441 slew misses that no later
# repair saw. PREFIX names the stage in the congestion report's file name.
proc route_changes {prefix name} {
  global report_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion_$name.rpt
  estimate_parasitics -global_routing
  puts "After $name:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The router leaves a marker on every global-route cell with overflow
proc overflow_cells {} {
  set cells {}
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return $cells
  }
  foreach direction [$category getMarkerCategories] {
    foreach marker [$direction getMarkers] {
      set box [$marker getBBox]
      regexp {overflow:(-?[0-9]+)} [$marker getComment] -> overflow
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $overflow]
    }
  }
  return $cells
}

# Before the clock tree the clock nets are ideal: their timing takes no
# wire, and the tree that replaces them routes on M4 to M7 under a rule of
# its own. A trial route leaves them out by marking them special, as supply
# nets are, from the first route to the last incremental one, so that no
# legalization move hands them to the router as changed nets.
proc ideal_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Routes the block for a trial, with the ideal clock nets left out when
# SKIP_CLOCKS is set. Returns the cells with overflow, which the trial
# reports but does not stop on, since the route stage routes afresh.
set trial_skipped_nets {}
proc trial_route {congestion_file skip_clocks} {
  global trial_skipped_nets
  set_global_routing_adjustments
  set trial_skipped_nets {}
  if {$skip_clocks} {
    set trial_skipped_nets [ideal_clock_nets]
    foreach net $trial_skipped_nets {
      $net setSpecial
    }
  }
  route_timing_driven $congestion_file
  estimate_parasitics -global_routing
  set overflow [llength [overflow_cells]]
  puts "Trial route: [llength $trial_skipped_nets] ideal clock nets left out, $overflow cells with overflow"
  return $overflow
}

# Ends a trial: the ideal clock nets lose their mark and the guides go, so
# that the stage's database is what it would be without the trial.
proc end_trial_route {} {
  global trial_skipped_nets
  foreach net $trial_skipped_nets {
    $net clearSpecial
  }
  set trial_skipped_nets {}
  grt::clear_route_guides
}
