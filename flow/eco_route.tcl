# ============================================================================
# eco_route.tcl  Detailed routing and timing of the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# The detailed router needed about 33 GB on this block in the flow. It starts
# only with this much memory free, so that it never runs beside another
# large session.
set router_memory_gb 38

set available_gb 0
foreach line [split [exec free -g] \n] {
  if {[lindex $line 0] eq "Mem:"} {
    set available_gb [lindex $line end]
  }
}
if {$available_gb <= $router_memory_gb} {
  error "only $available_gb GB free, not over the router's $router_memory_gb GB"
}

read_db $build_dir/5_3_eco_global.odb
read_timing_views
set_dont_use $dont_use_cells
source $build_dir/eco_patch.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

# Only the touched nets lack wires; every other net keeps its wires as the
# router's starting point. As in post_route.tcl, a stop on a pin without an
# access point (DRT-1231) removes the wires of that pin's net too, and the
# router runs again, at most five times. The router names the pin only in
# its log, which is kept in a string while it runs. Its violation report is
# written after every pass, as in post_route.tcl.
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

# Clock nets' non-default rules are off while the router runs (reroute.tcl)
set lifted_rules [lift_clock_rules $block]

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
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
  if {$attempt >= 5 || ![llength $blocked]} {
    error $message
  }
  puts "Detailed routing stopped on [llength $blocked] nets without pin access, rerouted with them: $blocked"
  foreach name $blocked {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [drt::detailed_route_num_drvs]
restore_clock_rules $lifted_rules

# The database is written without new fill: the routed repair
# (eco_repair.tcl) legalizes its cells in the room that the patch left, and
# fills the block at its end.
global_connect
write_db $build_dir/5_3_eco_route.odb

# ----------------------------------------------------------------------------
# Timing of the routed patch
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, so it runs
# in a child session on the database as written.
set spef $build_dir/eco_extracted.spef
set ::env(EXTRACT_DB)   $build_dir/5_3_eco_route.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads 1 -exit \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
set ::clock_tree_built 1
read_constraints

puts "Routed block:"
report_scene_slack

set names {}
foreach cell $eco_new_cells {
  lappend names [lindex $cell 0]
}
set pins [get_pins -of_objects [get_cells $names]]
set file_name $report_dir/eco_new_cells_routed.rpt
file delete $file_name
foreach scene [get_scenes] {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -through $pins \
      -format full_clock_expanded -fields {slew cap input_pins} >> $file_name
  }
  puts "Paths through new cells at $scene:"
  report_checks -scenes $scene -path_delay min_max -through $pins -format slack_only
}

set channel [open $report_dir/eco_changes.rpt a]
puts $channel "router violations     $violations"
close $channel
puts "router violations     $violations"
