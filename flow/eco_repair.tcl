# ============================================================================
# eco_repair.tcl  Timing and slew repair of the routed ECO, in rounds
# ============================================================================

# The ECO is judged where it can be judged: routed and extracted. Before
# routing, eco.tcl repairs the touched nets on placement estimates, which
# miss routed wires; on F6's ECO, whose estimates were also wrong by name
# (see eco.tcl), the paths through the new cells read +236 ps before repair
# and -194.77 ps routed and extracted, with 160 pins over the slew limit.
# This stage extracts the routed ECO, repairs slew, setup and hold inside
# the ECO's scope (eco_scope.tcl, written by eco.tcl: new and changed cells,
# cells whose pins the patch moved, the other cells on touched nets, and
# the touched nets), legalizes only what it added or resized, and reroutes the
# nets that changed, in rounds, each in a session of its own, as the
# post-route repair does for the base. At its end the block is filled.
#
# The procedures that judge, repair and route are the post-route repair's.
# They are read from post_route.tcl up to its Rounds section rather than
# copied, since that script is an input of the signed-off base and stays
# as it is. Its first round repairs with the repair commands, which the
# scope bounds by dont-touch on every other cell and net; its later rounds
# use database commands (Vt swaps on failing setup paths, delay cells, slew
# buffers), which dont-touch does not bound, and act only on what fails,
# which is the ECO's paths in a base that met timing.

set script_dir [file dirname [info script]]
set channel [open $script_dir/post_route.tcl r]
set post_route_text [read $channel]
close $channel
set rounds_section [string first "\n# Rounds\n" $post_route_text]
if {$rounds_section < 0} {
  error "post_route.tcl has no Rounds section: its procedures cannot be read"
}
eval [string range $post_route_text 0 $rounds_section]

# Later rounds make failing setup paths faster by Vt swaps (post_route.tcl's
# speed_up_setup_paths). The procedure leaves dont-touch cells alone, so
# here, where every cell outside the scope is dont-touch, it swaps only
# cells inside the scope (a swap outside stopped with ODB-0368 in the
# second round of the first full try of this stage).

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The router runs with the clock nets' non-default spacing taken off
# (reroute.tcl), so the ECO's new wires may take the track beside a clock
# wire that the base's router kept clear. On R4's ECO two such wires beside
# one clock gate's leaf net raised its extracted load from 9.5 to 11.0 fF
# and its 13 sinks from 57.5 to 62.4 ps at SS, over the clock report's
# 60 ps. A round therefore also judges every clock pin at SS, as the clock
# report does. The ECO's nets that run inside the spacing rule of a clock
# net over the limit are routed again under a rule of doubled spacing, and
# the clock net keeps its wires and that rule while the router runs, so
# that the router moves what crowds it: with the ECO nets alone routed
# again it filled the freed tracks with base nets (62.9 ps), and with the
# clock net routed afresh it lengthened that net from 68 to 81 um (64.2 ps).
set clock_slew_limit 60.0
set clock_slew_scene slow
set spacing_rule_name ECO_CLOCK_SPACING

proc clock_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [get_scenes $scene] max 0 2]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The clock nets that drive a register or macro clock pin over the limit
proc clock_slew_nets {} {
  global block clock_slew_limit clock_slew_scene
  set nets {}
  set pins 0
  set worst 0.0
  foreach clock [all_clocks] {
    foreach pin [concat [all_registers -clock $clock -clock_pins] [macro_clock_pins $clock]] {
      set slew [clock_pin_slew $pin $clock_slew_scene]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $clock_slew_limit} {
        continue
      }
      incr pins
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] 1
    }
  }
  puts [format "Clock pins over %.1f ps at %s: %d on %d nets, worst %.1f ps" \
    $clock_slew_limit $clock_slew_scene $pins [dict size $nets] $worst]
  return [list [dict keys $nets] $pins $worst]
}

# The wire shapes of a net as {layer xmin ymin xmax ymax}, vias left out
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path_iterator [odb::dbWirePathItr]
  $path_iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend shapes [list [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The clock net's own spacing on a layer, or twice the kit's without a rule
proc clock_spacing {net layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getSpacing]
    }
  }
  return [expr {2 * [$layer getSpacing]}]
}

# The ECO's signal nets with a wire on the same layer as a wire of a clock
# net named, running beside it closer than the clock net's spacing
proc nets_within_clock_spacing {clock_nets scope_nets} {
  global block
  set victims {}
  foreach name $clock_nets {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    lappend victims [list $net [wire_shapes $net] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  foreach name $scope_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set shapes [wire_shapes $net]
    foreach victim $victims {
      lassign $victim clock_net clock_shapes x0 y0 x1 y1
      set box [$net getTermBBox]
      if {[$box xMin] > $x1 + 20000 || [$box xMax] < $x0 - 20000 ||
          [$box yMin] > $y1 + 20000 || [$box yMax] < $y0 - 20000} {
        continue
      }
      foreach shape $shapes {
        lassign $shape layer ax0 ay0 ax1 ay1
        foreach clock_shape $clock_shapes {
          lassign $clock_shape clock_layer bx0 by0 bx1 by1
          if {$layer ne $clock_layer} {
            continue
          }
          set gap_x [expr {max($ax0 - $bx1, $bx0 - $ax1)}]
          set gap_y [expr {max($ay0 - $by1, $by0 - $ay1)}]
          # Side by side: overlapping in one direction, apart in the other
          if {$gap_x < 0 && $gap_y > 0} {
            set gap $gap_y
          } elseif {$gap_y < 0 && $gap_x > 0} {
            set gap $gap_x
          } else {
            continue
          }
          if {$gap < [clock_spacing $clock_net $layer]} {
            dict set found $name 1
            break
          }
        }
        if {[dict exists $found $name]} {
          break
        }
      }
    }
  }
  return [dict keys $found]
}

# Kit widths and twice the kit's spacing above M1, as the tree builder's
# clock rules; M1 keeps the kit's spacing, since the doubled M1 spacing
# reads the access shapes of neighbouring pins as violations (reroute.tcl)
proc clock_spacing_rule {} {
  global block spacing_rule_name
  set rule [$block findNonDefaultRule $spacing_rule_name]
  if {$rule ne "NULL"} {
    return $rule
  }
  set rule [odb::dbTechNonDefaultRule_create $block $spacing_rule_name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    set spacing [$layer getSpacing]
    if {[$layer getRoutingLevel] > 1} {
      set spacing [expr {2 * $spacing}]
    }
    $layer_rule setSpacing $spacing
  }
  return $rule
}

# The clock nets named in kept_spacing_nets keep their wires and take
# the doubled spacing rule while the router runs, the other clock nets'
# rules being lifted as reroute.tcl does. restore_clock_rules gives them
# their tree rules back, since they are among the nets lifted.
rename lift_clock_rules lift_every_clock_rule
proc lift_clock_rules {block} {
  set lifted [lift_every_clock_rule $block]
  if {[info exists ::kept_spacing_nets]} {
    set rule [clock_spacing_rule]
    foreach name $::kept_spacing_nets {
      [$block findNet $name] setNonDefaultRule $rule
    }
    puts "Clock nets kept under $::spacing_rule_name while the router runs: [llength $::kept_spacing_nets]"
  }
  return $lifted
}

set max_rounds     3
set input_db       $build_dir/5_3_eco_route.odb
set round_db       $build_dir/5_3_eco_repair.odb
set output_db      $build_dir/5_3_post_route.odb
set status_file    $build_dir/5_3_eco_repair.status
set changes_report $report_dir/eco_repair_changes.rpt
# Cells and nets that a round adds or changes join the scope of later rounds
set round_scope    $build_dir/eco_scope_rounds.tcl

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

proc run_round {round} {
  global status_file
  set ::env(ECO_REPAIR_ROUND) $round
  file delete $status_file
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] \
    >@ stdout 2>@ stderr
  set channel [open $status_file r]
  set status [string trim [read $channel]]
  close $channel
  return $status
}

# A round after the first that stops with an error leaves the database of
# the round before it; the first round's errors stop the stage. The final
# session judges the last database, fills it and writes the stage's output.
if {![info exists ::env(ECO_REPAIR_ROUND)]} {
  file delete $changes_report $round_db $output_db $round_scope
  set status routed
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {$round > 1 && [catch {run_round $round} status]} {
      set line "round $round stopped ([lindex [split $status \n] 0]); the database of round [expr {$round - 1}] stands"
      append_report $changes_report [list $line]
      set status stopped
    } elseif {$round == 1} {
      set status [run_round 1]
    }
    if {$status ne "routed"} {
      break
    }
  }
  set status [run_round final]
  puts "ECO repair ended after round [expr {min($round, $max_rounds)}]: $status"
  exit
}

set round $::env(ECO_REPAIR_ROUND)
set input $round_db
if {$round eq "1"} {
  set input $input_db
}
read_db $input
read_timing_views
set_dont_use $dont_use_cells
# Registers keep their drive strength, as in post_route.tcl
set_dont_use [get_lib_cells $kept_register_cells]
set block [ord::get_db_block]

source $build_dir/eco_scope.tcl
if {[file exists $round_scope]} {
  source $round_scope
}

proc write_status {status} {
  global status_file
  set channel [open $status_file w]
  puts $channel $status
  close $channel
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}}
}

# In a repair round every filler goes, so that the cells that the repair
# adds are legalized beside the wires that they drive; the final session
# fills the block again. The fillers go before the parasitics are
# estimated and read: removed after, their supply pins left the estimator
# with nets to update, and repair_design stopped with EST-0104
# (inconsistent parasitics state) on the first try of this stage.
if {$round ne "final"} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "Fillers removed for the repair: $fillers"
}

set title "Routed ECO before round $round"
if {$round eq "final"} {
  set title "Routed ECO after the last round"
}
lassign [judge_routed $input $title [expr {$round eq "1" ? "eco_before" : "eco_after"}]] setup hold slew_pins
lassign [clock_slew_nets] clock_nets clock_pins clock_worst
set judged "routed ECO            setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, [llength $slew_pins] slew pins"
append judged ", [format "%d clock pins over %.0f ps at SS (worst %.1f ps)" $clock_pins $clock_slew_limit $clock_worst]"

if {$round eq "final"} {
  # Fill of a prefix of its own, so that no name of the base's fill is
  # taken again
  set fill_cells {}
  foreach flavour $vt_flavours {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
  }
  filler_placement -prefix ECO_FILLER_ $fill_cells
  check_placement -verbose
  global_connect
  write_db $output_db
  append_report $changes_report [list $judged]
  write_status final
  exit
}
set timing_met [expr {$setup >= 0 && $hold >= 0 && ![llength $slew_pins]}]
if {$timing_met && ![llength $clock_nets]} {
  if {$round eq "1"} {
    write_db $round_db
  }
  append_report $changes_report [list $judged]
  write_status clean
  exit
}
append_report $changes_report [list "round $round" $judged]

# Everything outside the scope is kept from the repair commands
set scope_cells {}
foreach name $eco_scope_cells {
  dict set scope_cells $name 1
}
# The cells on scope nets are in the scope too, since the repair cannot
# buffer a net in front of a dont-touch load (RSZ-3006)
set scope_nets {}
foreach name $eco_scope_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set scope_nets $name 1
  if {[$net getSigType] ne "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set scope_cells [[$iterm getInst] getName] 1
    }
  }
}
set kept_cells 0
foreach inst [$block getInsts] {
  if {![is_physical $inst] && ![dict exists $scope_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $scope_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "Outside the ECO's scope: $kept_cells cells and $kept_nets nets kept"

set instances_before [instance_state]
set changed_nets {}
set lines {}
if {!$timing_met} {
  lassign [repair_round $round $slew_pins $setup $hold] changed_nets lines
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

if {[llength $clock_nets]} {
  set spaced [nets_within_clock_spacing $clock_nets [concat $eco_scope_nets $changed_nets]]
  set rule [clock_spacing_rule]
  foreach name $spaced {
    [$block findNet $name] setNonDefaultRule $rule
  }
  lappend lines "clock nets over the slew limit [llength $clock_nets]: [lrange $clock_nets 0 9]"
  lappend lines "ECO nets within their spacing [llength $spaced], routed again with $spacing_rule_name: [lrange $spaced 0 19]"
  set changed_nets [lsort -unique [concat $changed_nets $spaced]]
  set ::kept_spacing_nets $clock_nets
  if {![llength $changed_nets] && $timing_met} {
    # No ECO wire to move: the miss stands for the clock report
    write_db $round_db
    append_report $changes_report [concat $lines [list "no ECO net beside those clock nets, nothing rerouted"]]
    write_status kept
    exit
  }
}

# What this round added or changed joins the scope of the next
set new_cells {}
dict for {name state} [instance_state] {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    lappend new_cells $name
  }
}
set channel [open $round_scope a]
puts $channel "# Generated by flow/eco_repair.tcl in round $round"
puts $channel "lappend eco_scope_cells {*}[list $new_cells]"
puts $channel "lappend eco_scope_nets {*}[list $changed_nets]"
close $channel

if {![llength $changed_nets]} {
  # Vt swaps alone change no wire: nothing is routed again
  write_db $round_db
  append_report $changes_report [concat $lines [list "no net changed, nothing rerouted"]]
  write_status routed
  exit
}
set scan_enable_nets [global_route_changes $changed_nets]
lappend lines "scan enable nets rerouted $scan_enable_nets"
append_report $changes_report $lines

set violations [detailed_route_changes $round]
global_connect
write_db $round_db
append_report $changes_report [list "router violations     $violations"]
write_status routed
