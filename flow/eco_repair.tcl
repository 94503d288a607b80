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
set judged "routed ECO            setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, [llength $slew_pins] slew pins"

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
if {$setup >= 0 && $hold >= 0 && ![llength $slew_pins]} {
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
lassign [repair_round $round $slew_pins $setup $hold] changed_nets lines
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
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
