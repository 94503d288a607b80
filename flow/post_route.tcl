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
# The stage runs in rounds. Each round extracts the routed database, and
# when setup, hold or slew still fail it repairs, legalizes and reroutes the
# changed nets again; the database is written after each round's routing.
# F6's first round took the block from -46.77 to +5.20 ps of setup at SS,
# but left -1.25 ps of hold at FF on its rerouted nets and one slew pin on
# a net that the repair did not buffer, so a second round on the extracted
# result fixes the last misses. At most three rounds run.
#
# POST_ROUTE_STEP=repair stops before the first round's detailed routing
# and writes the repaired database, so that a repair can be judged in
# minutes.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set repair_step ""
if {[info exists ::env(POST_ROUTE_STEP)]} {
  set repair_step $::env(POST_ROUTE_STEP)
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

# ----------------------------------------------------------------------------
# Judging a routed database
# ----------------------------------------------------------------------------

# Extracts the database as written and reads its parasitics. Nets that a
# later repair changes are estimated from placement; every other net keeps
# its extracted parasitics. Writes the electrical report of the name given
# and returns the worst setup and hold slack over the scenes (ps) and the
# number of pins over the slew limit.
proc judge_routed {database title report_name} {
  global report_dir
  set_parasitic_estimates
  estimate_parasitics -placement
  extract_routed $database 5_3_post_route_extracted
  set ::clock_tree_built 1
  read_constraints
  puts "$title:"
  report_scene_slack
  set file_name $report_dir/5_3_post_route_electrical_$report_name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file_name
  set channel [open $file_name r]
  set slew_pins [slew_violators [read $channel]]
  close $channel
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "%s: setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
    $title $setup $hold [llength $slew_pins]]
  return [list $setup $hold $slew_pins]
}

# The pins of the max slew section of a report_check_types report
proc slew_violators {text} {
  set pins {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (\S+)} $line -> section]} {
      continue
    }
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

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

proc net_state {} {
  global block
  set state {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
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
set kept_register_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_* */DFFHQNx2_* */DFFHQNx3_*}

# A load pin that is still over the slew limit after repair_design gets a
# buffer of its own beside its driver, which then drives the routed wire.
# repair_design buffers a net by its Steiner estimate, which misses a routed
# net's detours: in F6's first round it counted place6691/A (352.5 ps on a
# two-pin net of 74 um between cell origins, extracted) as repaired and
# changed nothing, and the pin read the same once routed again. A BUFx4
# placed halfway (F6's first try of rounds) still took 312 ps of slew from
# the OA21x2 over the rerouted wire and cost the path 17 ps.
set slew_split_buffer BUFx6f_ASAP7_75t_L
proc split_slew_nets {pins} {
  global block slew_split_buffer
  set split 0
  set units [$block getDbUnitsPerMicron]
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $slew_split_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    incr split
  }
  puts "Slew pins given a buffer beside their driver: $split"
}

# Pins over the slew limit on the parasitics in force, written to a report
proc current_slew_violators {file_name} {
  report_check_types -max_slew -violators > $file_name
  set channel [open $file_name r]
  set pins [slew_violators [read $channel]]
  close $channel
  return $pins
}

# Later rounds take the last misses without the repair commands, whose
# setup repair stopped with a segmentation fault in the global router's
# database callback on a database that an earlier round had written (F6).
# Failing setup paths get their logic cells in the fastest flavour, which
# keeps every footprint, pin and wire, so that the extracted parasitics stay
# valid; registers and clock gates keep theirs. Cells set dont-touch are
# left as they are (swapMaster stops on them with ODB-0368), which bounds
# the functional ECO's repair, where every cell outside its scope is
# dont-touch, to the scope.
proc speed_up_setup_paths {} {
  set swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -slack_max 0 \
                     -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      break
    }
    set count 0
    foreach path_end $path_ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" ||
            [catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] ||
            $inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_(L|R)$} $master -> base]} {
          continue
        }
        set faster [[ord::get_db] findMaster ${base}_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr count
        }
      }
    }
    puts "Setup pass $pass: [llength $path_ends] endpoints under 0 ps, $count cells made SLVT (dont-touch cells kept)"
    incr swapped $count
    if {!$count} {
      break
    }
  }
  puts [format "Cells made SLVT on failing setup paths: %d, setup now %.2f ps" $swapped [worst_slack -max]]
}

# The endpoints that miss hold on the parasitics in force
proc hold_violators {} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  lsort -unique $pins
}

# A hold miss that repair_timing leaves with its net unchanged gets a delay
# cell of its own in front of the pin, as does every hold miss in a later
# round. In F6's second round, repair_timing
# read the one miss (-1.25 ps at FF, a scan input) as +9.99 ps after trying
# a buffer and taking it out again, since the net it restored was then
# judged on placement estimates, and it added nothing.
set hold_delay_cell HB1xp67_ASAP7_75t_L
proc delay_hold_pins {pins nets_before {only_unchanged 1}} {
  global block hold_delay_cell
  set delayed 0
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$only_unchanged && (![dict exists $nets_before [$net getName]] ||
        [dict get $nets_before [$net getName]] ne [net_pins $net])} {
      continue
    }
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr delayed
  }
  puts "Hold misses given a delay cell: $delayed of [llength $pins]"
}

# The database's input pin of a pin name from a timing report, or NULL
proc input_iterm {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return $iterm
}

# A new one-input cell (pins A and Y) in front of a pin, by database
# commands, placed at the centre of the instance given and legalized later
set new_cell_index 0
proc cell_before_pin {iterm master_name prefix near} {
  global block new_cell_index
  while {[$block findInst ${prefix}_r$new_cell_index] ne "NULL" ||
         [$block findNet ${prefix}_net_r$new_cell_index] ne "NULL"} {
    incr new_cell_index
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${prefix}_r$new_cell_index]
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $block ${prefix}_net_r$new_cell_index]
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  set box [$near getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  $inst setPlacementStatus PLACED
  incr new_cell_index
}

# One round's repair on the parasitics read by judge_routed. The first
# round repairs slew, setup and hold with the repair commands; a later round
# takes only what still fails, by Vt swaps, delay cells and slew buffers, so
# that it changes no more than it must (F6's first try of a second round,
# with setup at +5.20 ps, resized 51 cells for the setup margin). Returns
# the nets to reroute and the lines of the change report.
proc repair_round {round slew_pins setup hold} {
  global block report_dir high_fanout_pins
  set instances_before [instance_state]
  set nets_before [net_state]

  if {$round == 1} {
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

    # Slew is repaired with a margin of 10%: F3's repair left five pins 0.1
    # to 20.6 ps over the 320 ps limit once the changed nets were routed and
    # extracted, on nets of two to six pins.
    repair_design -slew_margin 10
    # Pins still over the limit on the parasitics now in force: extracted for
    # nets that repair_design left alone, estimated for those it changed
    split_slew_nets [current_slew_violators $report_dir/5_3_post_route_slew_round$round.rpt]
    # Setup is repaired with a margin of 30 ps, as at global routing: the
    # nets that the repair changes are judged on placement estimates, which
    # were 93 ps optimistic on average over F5's failing paths (correlation
    # K3), and F3's repair, aimed at 0 ps, read +0.54 ps on them and -31.17
    # ps once they were routed and extracted.
    # Pin swaps are left out: the swap move disconnects pins of nets kept
    # with dont-touch (ODB-0372 on a 60-pin net in a second round of F6).
    repair_timing -setup -setup_margin 30 -max_iterations 400 -skip_pin_swap -verbose
    # The kit's delay cells serve hold repair alone, as at global routing
    set hold_pins [hold_violators]
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin 10 -max_passes 10 -max_iterations 2000 -verbose
    set_dont_use [get_lib_cells */HB*]
    delay_hold_pins $hold_pins $nets_before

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
  } else {
    if {$setup < 0} {
      speed_up_setup_paths
    }
    # Every timing query comes before the first new cell, which is made by
    # database commands: insert_buffer stopped there with EST-0104
    # (inconsistent parasitics state) when no repair command had run in
    # the session (F6).
    set hold_pins [hold_violators]
    set slew_pins [current_slew_violators $report_dir/5_3_post_route_slew_round$round.rpt]
    global hold_delay_cell slew_split_buffer
    set count 0
    foreach name $hold_pins {
      set iterm [input_iterm $name]
      if {$iterm ne "NULL"} {
        cell_before_pin $iterm $hold_delay_cell hold_delay [$iterm getInst]
        incr count
      }
    }
    puts "Hold misses given a delay cell: $count of [llength $hold_pins]"
    set count 0
    foreach name $slew_pins {
      set iterm [input_iterm $name]
      if {$iterm eq "NULL"} {
        continue
      }
      set drivers {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] == 1} {
        cell_before_pin $iterm $slew_split_buffer slew_split [lindex $drivers 0]
        incr count
      }
    }
    puts "Slew pins given a buffer beside their driver: $count of [llength $slew_pins]"
    global_connect
  }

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
  return [list $changed_nets $lines]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The repair runs before incremental global routing starts, since with it
# started the repair's estimates stop on routes loaded from the database
# (GRT-0703). The changed nets are then marked for the incremental router
# (reroute.tcl), so that every other net keeps its guides and, in detailed
# routing, its wires. Every scan enable net is routed afresh (reroute.tcl).
# Returns the number of scan enable nets.
proc global_route_changes {changed_nets} {
  global block report_dir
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
  set scan_enable_nets [clear_scan_enable_wires $block]
  check_reroute_guides $block $scan_enable_nets
  return [llength $scan_enable_nets]
}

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

# The router runs with the clock nets' non-default rules taken off
# (reroute.tcl), and writes its violation report after every pass, so that
# violations that the passes do not lower can be located while it runs
# (F5's router kept 5,181 M1 spacing violations from its first pass to its
# third). Returns the router's violation count.
proc detailed_route_changes {round} {
  global block report_dir
  set lifted_rules [lift_clock_rules $block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report_dir/5_3_post_route_drc_round$round.rpt \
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
  return $violations
}

proc append_report {file_name lines} {
  set channel [open $file_name a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round runs in a session of its own, started by this script with
# POST_ROUTE_ROUND set, so that it reads the database as written (the
# global router is started afresh and the detailed router's memory is
# given back between rounds). A round writes its outcome to a status file:
# clean (nothing fails on the extracted database it read), routed (it
# repaired and routed, and wrote 5_3_post_route.odb) or repaired (the
# repair step only).
set max_rounds 3
set status_file $build_dir/5_3_post_route.status
set changes_report $report_dir/5_3_post_route_changes.rpt

# A round after the first that stops with an error leaves the database of
# the round before it, which was routed and written in full; the stage then
# judges that database and ends, and the change report says so. The first
# round's errors stop the stage.
proc run_round {round} {
  global status_file
  set ::env(POST_ROUTE_ROUND) $round
  file delete $status_file
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] \
    >@ stdout 2>@ stderr
  set channel [open $status_file r]
  set status [string trim [read $channel]]
  close $channel
  return $status
}

if {![info exists ::env(POST_ROUTE_ROUND)]} {
  file delete $changes_report $build_dir/5_3_post_route.odb
  set status routed
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {$round > 1 && [catch {run_round $round} status]} {
      set line "round $round stopped ([lindex [split $status \n] 0]); the database of round [expr {$round - 1}] stands"
      puts $line
      set channel [open $changes_report a]
      puts $channel $line
      close $channel
      set status stopped
    } elseif {$round == 1} {
      set status [run_round 1]
    }
    if {$status ne "routed"} {
      break
    }
  }
  if {$status in {routed stopped}} {
    set status [run_round final]
  }
  puts "Post-route repair ended after round [expr {min($round, $max_rounds)}]: $status"
  exit
}

set round $::env(POST_ROUTE_ROUND)
set input $build_dir/5_3_post_route.odb
if {$round eq "1"} {
  set input $build_dir/5_route.odb
}
read_db $input
read_timing_views
set_dont_use $dont_use_cells

# Until F7 this list was set before the libraries were read and matched
# nothing (STA-0353), so the repair could resize registers.
set_dont_use [get_lib_cells $kept_register_cells]
set block [ord::get_db_block]

proc write_status {status} {
  global status_file
  set channel [open $status_file w]
  puts $channel $status
  close $channel
}

set title "Routed block before round $round"
if {$round eq "final"} {
  set title "Routed block after the last round"
}
lassign [judge_routed $input $title [expr {$round eq "1" ? "before" : "after"}]] setup hold slew_pins
if {$round eq "final" || ($setup >= 0 && $hold >= 0 && ![llength $slew_pins])} {
  if {$round eq "1"} {
    write_db $build_dir/5_3_post_route.odb
  }
  append_report $changes_report [list \
    "routed block          setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, [llength $slew_pins] slew pins"]
  write_status [expr {$round eq "final" ? "final" : "clean"}]
  exit
}

append_report $changes_report [list \
  "round $round" \
  "routed block before   setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, [llength $slew_pins] slew pins"]
lassign [repair_round $round $slew_pins $setup $hold] changed_nets lines
if {$round == 1} {
  puts "Repaired block, changed nets on placement estimates:"
  report_scene_slack
}
if {![llength $changed_nets] && $repair_step ne "repair"} {
  # Vt swaps alone change no wire: nothing is routed again
  write_db $build_dir/5_3_post_route.odb
  append_report $changes_report [concat $lines [list "no net changed, nothing rerouted"]]
  write_status routed
  exit
}
set scan_enable_nets [global_route_changes $changed_nets]
lappend lines "scan enable nets rerouted $scan_enable_nets"
append_report $changes_report $lines

if {$repair_step eq "repair"} {
  write_db $build_dir/5_3_post_route_repair.odb
  write_status repaired
  exit
}

set violations [detailed_route_changes $round]
global_connect
write_db $build_dir/5_3_post_route.odb
append_report $changes_report [list "router violations     $violations"]
write_status routed
