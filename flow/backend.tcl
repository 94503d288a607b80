# ============================================================================
# backend.tcl  Constraints and clock reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# From the clock tree on, clock wires are estimated on M4, the lowest clock
# layer. Estimated on M5, the tree's register arrivals spread by 110.3 ps
# after the tree and by 248.1 ps at global routing, where the drain store
# gate's leaf nets came out 120 to 170 ps slower than estimated; on M4 the
# spread was 86.2 and 137.6 ps.
rename set_parasitic_estimates set_placement_estimates
proc set_parasitic_estimates {} {
  set_placement_estimates M4
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en low, which turns off the hold
# checks of every scan input. Repair after placement runs with scan_en free,
# so that it sees the shift paths as well. Sign-off holds each mode by its
# own case analysis.
#
# Freed, scan_en would carry the functional half-period budget to every scan
# flop and clock gate, which only the 10 ns shift clock times. Its setup
# checks are left out here, and its hold checks and slew stay.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc report_scene_slack {} {
  foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay min_max -format slack_only
  }
  report_tns
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrivals are taken midway between the early and the late rise arrival of a
# pin at one scene, in ps, so that the derates of the two sides cancel.
proc clock_pin_arrival {pin scene} {
  sta::find_requireds
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc is_macro_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  [$inst getMaster] isBlock
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if {[sta::is_clock $pin] && [get_name $clock] in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Registers that launch to an output port or capture from an input port of
# the functional interfaces, so scan ports are left out
proc port_register_clock_pins {clock} {
  set patterns {launch_* hit0_* hit1_* push_* pop_* drain_* apb_psel apb_penable apb_pwrite
    apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set cells [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $mean $high
}

# One line per clock, scene and pin group: count, least, mean and most
# arrival, the spread, and the offsets of the group from the register mean.
proc report_clock_arrivals {file_name} {
  set lines {}
  lappend lines [format "%-9s %-5s %-15s %6s %8s %8s %8s %8s %9s %9s" \
    clock scene group pins least mean most spread "from mean" "to mean"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [list \
      registers      [register_clock_pins $clock] \
      port_registers [port_register_clock_pins $clock] \
      macros         [macro_clock_pins $clock]]
    foreach scene [get_scenes] {
      set scene_name $scene
      set register_mean ""
      foreach {group pins} $groups {
        set times {}
        foreach pin $pins {
          set time [clock_pin_arrival $pin $scene_name]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {![llength $times]} {
          continue
        }
        lassign [spread $times] low mean high
        if {$group eq "registers"} {
          set register_mean $mean
        }
        lappend lines [format "%-9s %-5s %-15s %6d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" \
          $clock_name $scene_name $group [llength $times] $low $mean $high \
          [expr {$high - $low}] [expr {$low - $register_mean}] [expr {$high - $register_mean}]]
      }
    }
  }
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
