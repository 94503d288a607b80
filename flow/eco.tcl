# ============================================================================
# eco.tcl  Functional ECO patch on the final routed database
# ============================================================================

# The patch (ECO_DIR/eco_patch.tcl) comes from scripts/eco_diff.py. Only new
# cells and cells that timing repair adds or resizes are placed; every other
# cell keeps its routed place, and only the nets whose pins changed lose
# their wires. eco_route.tcl routes them in a session of its own.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set base_dir $::env(BASE_DIR)

read_db $base_dir/6_final.odb
read_timing_views
set_dont_use $dont_use_cells
# Registers keep their drive strength, as in the post-route repair
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_* */DFFHQNx2_* */DFFHQNx3_*}]
set_parasitic_estimates
source $build_dir/eco_patch.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc write_report {file_name lines} {
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names cell $name, which the database lacks"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Cells before the patch
# ----------------------------------------------------------------------------

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}}
}

set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

set touched_nets {}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name is already in the database"
  }
  odb::dbNet_create $block $name
  dict set touched_nets $name 1
}

# New cells start at the patch's place, centred on it
set new_instances {}
foreach cell $eco_new_cells {
  lassign $cell name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "the patch names master $master_name, which no library holds"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "new cell $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [find_net $net_name]
    dict set touched_nets $net_name 1
  }
  set origin_x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set origin_y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus PLACED
  lappend new_instances $inst
}

foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  set iterm [[find_instance $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set touched_nets $net_name 1
}

foreach rewire $eco_port_rewires {
  lassign $rewire port_name net_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "the patch names port $port_name, which the database lacks"
  }
  dict set touched_nets [[$bterm getNet] getName] 1
  $bterm disconnect
  $bterm connect [find_net $net_name]
  dict set touched_nets $net_name 1
}

# The patch names a port's net where the synthesized netlist reads the port
# directly, but in the database every input port drives one buffer that
# feeds the logic. New loads on a port's net move behind that buffer: on
# F6's ECO the new read-data logic read apb_paddr[2], [3], [10] and [11]
# straight from the ports, which sign-off's port buffer check failed.
proc port_buffer_output {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers [$output getNet]
      }
    }
  }
  return $buffers
}

set port_loads_moved 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set input_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input_port 1
    }
  }
  if {!$input_port} {
    continue
  }
  set buffers [port_buffer_output $net]
  if {[llength $buffers] != 1} {
    error "input port net $name has [llength $buffers] port buffers, not one"
  }
  set buffered [lindex $buffers 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $buffered
    dict set touched_nets [$buffered getName] 1
    incr port_loads_moved
  }
}
puts "Loads on input ports' nets moved behind the port buffer: $port_loads_moved"

# Dead cells go with every net that they leave without pins
foreach name $eco_dead_cells {
  set inst [find_instance $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set touched_nets [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Timing repair of the touched nets
# ----------------------------------------------------------------------------

# Untouched nets keep the base's extracted parasitics, and the touched ones
# are estimated from placement. Repair may change only new cells, cells
# whose pins the patch moved, and touched nets, so that the rest of the
# block stays as routed. The patch takes the cells' sizes from synthesis,
# so setup repair sizes them for their routed loads: on F3's routed
# database an INVx1 of the patch drove 11 fF with 158 ps of slew, and the
# path to u_cull.match_write_q missed by 8.6 ps before this step.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final_$corner.spef
}
# The base's parasitics are read by net name, so a touched net would keep
# the wires of its base version and a new net would have none: F6's ECO
# read +236 ps of setup through the new cells before repair, every new net
# at its pins' capacitance alone, and -194.77 ps once routed and extracted.
# Touched and new nets are therefore estimated from placement again.
set estimated 0
foreach name [dict keys $touched_nets] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net isSpecial]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "touched net $name not found in the timing graph"
  }
  est::estimate_parasitic_net $net
  incr estimated
}
sta::delays_invalid
puts "Touched nets estimated from placement: $estimated"
set ::clock_tree_built 1
read_constraints

# Worst paths through the new cells, at each scene
proc report_new_cell_paths {file_name} {
  global new_instances
  set names {}
  foreach inst $new_instances {
    lappend names [$inst getName]
  }
  set pins [get_pins -of_objects [get_cells $names]]
  file delete $file_name
  foreach scene [get_scenes] {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -through $pins \
        -format full_clock_expanded -fields {slew cap input_pins} >> $file_name
    }
  }
  foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay min_max -through $pins -format slack_only
  }
}

puts "Patched block before repair, paths through new cells:"
report_new_cell_paths $report_dir/eco_new_cells_placed.rpt

# Repair may change the new cells, the cells whose pins the patch moved and
# the other cells on touched nets: on F6's ECO the worst routed path lost
# 158 ps in a base AND4x1 that the patch had given 24 loads. The loads are
# included since the repair cannot buffer a net in front of a dont-touch
# load (RSZ-3006).
set rewired_cells {}
foreach rewire $eco_rewires {
  dict set rewired_cells [lindex $rewire 0] 1
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$net getSigType] ne "CLOCK"} {
      dict set rewired_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict exists $rewired_cells $name] || [is_physical $inst]} {
    continue
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Setup is repaired with a margin of 30 ps, as in the post-route repair,
# since the touched nets are judged on placement estimates here; the routed
# ECO is judged and repaired again by eco_repair.tcl.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 30 -max_iterations 400 -skip_pin_swap -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_passes 4 -max_iterations 100 -verbose
set_dont_use [get_lib_cells */HB*]
puts "Patched block after repair, paths through new cells:"
report_new_cell_paths $report_dir/eco_new_cells_repaired.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------

# A new cell placed between its neighbours, or a repair buffer placed at a
# pin, can land on a macro or a placement blockage, where the legalizer's
# search finds only fill. Such a cell is first moved just outside the
# nearest edge.
set obstacles {}
set obstacle_margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_off_obstacles {inst} {
  global obstacles obstacle_margin
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set moved 0
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      set choices [list \
        [list [expr {$x0 - $width - $obstacle_margin}] [$box yMin]] \
        [list [expr {$x1 + $obstacle_margin}] [$box yMin]] \
        [list [$box xMin] [expr {$y0 - $height - $obstacle_margin}]] \
        [list [$box xMin] [expr {$y1 + $obstacle_margin}]]]
      set best ""
      set best_distance 0
      foreach choice $choices {
        lassign $choice x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $choice
          set best_distance $distance
        }
      }
      $inst setLocation {*}$best
      set moved 1
      break
    }
    if {!$moved} {
      return
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] ||
      [lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
    move_off_obstacles $inst
  }
}

# Fillers are removed only around the cells that the patch and the repair
# added or resized, so that the rest of the die keeps its fill and fill
# names.
set margin_x [expr {round(3.0 * $dbu)}]
set margin_y [expr {round(0.6 * $dbu)}]
set windows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] &&
      [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization of new and repaired cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $instances_before $name] &&
      [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell, or with changed pins, is rerouted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst]} {
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {![dict exists $instances_before $name]} {
    incr added
  } elseif {[dict get $instances_before $name] eq $state} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set reroute {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend reroute $net
  }
}
# The routed ECO's repair (eco_repair.tcl) is held to the same scope: the
# cells that are new or changed here, the cells whose pins the patch moved,
# the other cells on touched nets, and the touched nets.
set scope_cells [dict keys $rewired_cells]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst]} {
    continue
  }
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne
      [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    lappend scope_cells $name
  }
}
set scope_nets {}
foreach net $reroute {
  lappend scope_nets [$net getName]
}
set channel [open $build_dir/eco_scope.tcl w]
puts $channel "# Generated by flow/eco.tcl: what the ECO's repair may change"
puts $channel "set eco_scope_cells [list [lsort -unique $scope_cells]]"
puts $channel "set eco_scope_nets [list [lsort -unique $scope_nets]]"
close $channel

set lines [list \
  "cells added           $added" \
  "cells changed         $changed" \
  "cells removed         [llength $eco_dead_cells]" \
  "fillers removed       $fillers_removed" \
  "nets rerouted         [llength $reroute]"]
write_report $report_dir/eco_changes.rpt $lines

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------

# As in post_route.tcl: the touched nets are marked for the incremental
# router (reroute.tcl) and lose their wires after it.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental
set reroute_names {}
foreach net $reroute {
  lappend reroute_names [$net getName]
}
set renewed [mark_nets_for_reroute $block $reroute_names]
puts "Nets made again for the incremental router: $renewed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
check_reroute_guides $block $reroute_names
foreach name $reroute_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set scan_enable_nets [clear_scan_enable_wires $block]
check_reroute_guides $block $scan_enable_nets
lappend lines "scan enable nets rerouted [llength $scan_enable_nets]"
write_report $report_dir/eco_changes.rpt $lines

global_connect
write_db $build_dir/5_3_eco_global.odb
