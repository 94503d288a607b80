# ============================================================================
# route.tcl  Global and detailed routing with timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] global_route.tcl]

# ROUTE_STEP names one step (global or detailed), so that global routing
# can be judged before the long detailed run; unset, both steps run.
set steps {global detailed}
if {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) ne ""} {
  set steps $::env(ROUTE_STEP)
}
if {[lsearch -exact $steps global] >= 0} {
  read_db $build_dir/4_cts.odb
} else {
  read_db $build_dir/5_1_grt.odb
}
read_timing_views
set_parasitic_estimates
set_dont_use $dont_use_cells

# The port delays refer to a register chosen by its clock arrival, so the
# constraints are read once the wires are estimated, and again after each
# change of estimate.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc write_report {file_name lines} {
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

if {[lsearch -exact $steps global] >= 0} {
  # ----------------------------------------------------------------------------
  # Global routing
  # ----------------------------------------------------------------------------

  # flow/global_route.tcl sets the layers' room and routes critical nets
  # first on the low-resistance layers.
  set_global_routing_adjustments

  pin_access
  set congestion_file $report_dir/5_1_congestion.rpt
  file delete $congestion_file
  route_timing_driven $congestion_file

  # ----------------------------------------------------------------------------
  # Overflow in the macro channels
  # ----------------------------------------------------------------------------

  # Channels are the gaps of 20 um or less between macros side by side
  proc macro_channels {} {
    global block
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set channels {}
    foreach west $boxes {
      lassign $west west_name x0 y0 x1 y1
      foreach east $boxes {
        lassign $east east_name u0 v0 u1 v1
        set gap [expr {$u0 - $x1}]
        set bottom [expr {max($y0, $v0)}]
        set top [expr {min($y1, $v1)}]
        if {$gap > 0 && $gap <= 20 * [$block getDbUnitsPerMicron] && $top > $bottom} {
          lappend channels [list $west_name $east_name $x1 $bottom $u0 $top]
        }
      }
    }
    return $channels
  }

  # Writes the overflow in each macro channel and returns its total
  proc report_channel_overflow {file_name} {
    global microns
    set overflow [overflow_cells]
    set channel_overflow 0
    set lines [list "Global-route cells with overflow: [llength $overflow]" \
      [format "%-28s %-28s %8s %8s %8s %8s" west east x width height overflow]]
    foreach channel [macro_channels] {
      lassign $channel west_name east_name x0 y0 x1 y1
      set count 0
      foreach box $overflow {
        lassign $box u0 v0 u1 v1 amount
        if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
          incr count $amount
        }
      }
      incr channel_overflow $count
      lappend lines [format "%-28s %-28s %8.2f %8.2f %8.2f %6d" \
        [string map {\\ {}} $west_name] [string map {\\ {}} $east_name] \
        [expr {$x0 / double($microns)}] [expr {($x1 - $x0) / double($microns)}] \
        [expr {($y1 - $y0) / double($microns)}] $count]
    }
    lappend lines "Overflow in macro channels: $channel_overflow"
    write_report $file_name $lines
    return $channel_overflow
  }

  # Detailed routing cannot clear what global routing left congested
  set channel_overflow [report_channel_overflow $report_dir/5_1_channel_overflow.rpt]
  if {[llength [overflow_cells]]} {
    write_db $build_dir/5_1_grt_overflow.odb
    error "global routing left [llength [overflow_cells]] cells with overflow ($channel_overflow in macro channels)"
  }

  # ----------------------------------------------------------------------------
  # Timing repair on global-route parasitics
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing
  read_constraints
  report_scene_slack
  report_clock_arrivals $report_dir/5_1_grt_clock.rpt

  # Each repair is followed by legalization and new routes for the nets
  # that it changed (route_changes, flow/global_route.tcl).

  repair_design
  route_changes 5_1 repair_design

  # Setup is repaired with a small margin. The wire estimates now carry the
  # coupling that made F3's and F5's global routes 32 and 60 ps optimistic
  # (runs/correlation.rst, K2 and K3); on F5's routes they read 17 ps
  # pessimistic on average, and 16 of 150 paths stay more than 30 ps
  # optimistic (K4).
  set setup_margin 10
  repair_timing -setup -setup_margin $setup_margin -max_iterations 400 -verbose
  route_changes 5_1 repair_setup

  set hold_margin 20
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  # The kit's delay cells (HB*) stand behind its *xp* dont-use list, which
  # is there for congestion. One of them replaces two or three BUFx2 on a
  # hold path, so they are freed for hold repair alone.
  unset_dont_use [get_lib_cells */HB*]
  # A hold miss whose path has no setup slack to give is retried without
  # end: after the first clock tree, one such endpoint held a run for over
  # 3,000 iterations at the same total, so the repair is bounded.
  repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_passes 10 -max_iterations 2000 -verbose

  # A hold cell on a branch that a setup path shares cost F2 107 to 286 ps
  # at SS on 748 of its 970 failing endpoints. New hold cells that sit on a
  # path without setup slack are taken out and hold is repaired again. An
  # empty list would strip every buffer, so it is checked first.
  set costly {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![dict exists $existing $name] &&
        [get_property [get_pins $name/Y] slack_max] < 0} {
      lappend costly $name
    }
  }
  puts "Hold cells on paths without setup slack, taken out: [llength $costly]"
  if {[llength $costly]} {
    remove_buffers {*}$costly
    repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_passes 10 -max_iterations 2000
  }
  set_dont_use [get_lib_cells */HB*]
  detailed_placement

  # Incremental routes of the repaired nets detoured: a fresh route of F2's
  # final netlist read -231.8 ps against -403.1 ps on its stored routes. The
  # block is therefore routed afresh once the hold cells stand.
  grt::clear_route_guides
  estimate_parasitics -placement
  read_constraints
  route_timing_driven $report_dir/5_1_congestion_repair_hold.rpt
  estimate_parasitics -global_routing
  read_constraints
  puts "After the fresh route:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # What legalization and the new routes took back is repaired once more.
  # The setup repair may not remove buffers, since those are now hold cells.
  repair_design
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_iterations 200 -verbose
  route_changes 5_1 repair_final

  # The repair's buffers can leave a few cells over capacity. The macro
  # channels must stay clear, since their pins have no other way out; a few
  # cells elsewhere are left to detailed routing, which detours around them.
  set channel_overflow [report_channel_overflow $report_dir/5_1_channel_overflow_repair.rpt]
  if {$channel_overflow > 0 || [llength [overflow_cells]] > 10} {
    write_db $build_dir/5_1_grt_overflow.odb
    error "global routing after timing repair left [llength [overflow_cells]] cells with overflow ($channel_overflow in macro channels)"
  }
  if {[llength [overflow_cells]]} {
    puts "Global routing after timing repair left [llength [overflow_cells]] cells with overflow, none in the macro channels"
  }

  # ASAP7 has no antenna rules, so this records that nothing needs a diode
  check_antennas -report_file $report_dir/5_1_antenna.rpt

  estimate_parasitics -global_routing
  report_scene_slack
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} \
    > $report_dir/5_1_grt_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} \
    > $report_dir/5_1_grt_hold.rpt
  report_design_area
  global_connect

  write_db $build_dir/5_1_grt.odb
}

if {[lsearch -exact $steps detailed] >= 0} {
  # ----------------------------------------------------------------------------
  # Detailed routing
  # ----------------------------------------------------------------------------

  detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # ----------------------------------------------------------------------------
  # Macro pin access
  # ----------------------------------------------------------------------------

  # A macro pin counts as reached when a routed point or via of its net lies
  # on the pin's own layer inside the pin.
  proc wire_points {net} {
    set points {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT {
          set layer [[$decoder getLayer] getName]
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          lappend points $layer $x $y
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$decoder getTechVia]
          lappend points [[$via getTopLayer] getName] $x $y [[$via getBottomLayer] getName] $x $y
        } \
        $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          lappend points [[$via getTopLayer] getName] $x $y [[$via getBottomLayer] getName] $x $y
        }
    }
    return $points
  }

  set macro_pins 0
  set unreached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      incr macro_pins
      set box [$iterm getBBox]
      set pin_layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend pin_layers [[$shape getTechLayer] getName]
        }
      }
      set reached 0
      foreach {layer x y} [wire_points $net] {
        if {$layer in $pin_layers && $x >= [$box xMin] && $x <= [$box xMax] &&
            $y >= [$box yMin] && $y <= [$box yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unreached [$iterm getName]
      }
    }
  }
  set lines [list \
    "router violations     $violations" \
    "macro signal pins     $macro_pins" \
    "macro pins unreached  [llength $unreached]"]
  foreach name $unreached {
    lappend lines "  [string map {\\ {}} $name]"
  }
  write_report $report_dir/5_route_pins.rpt $lines

  write_db $build_dir/5_route.odb
}
