# ============================================================================
# clock_report.tcl  Clock latency, skew, slew and macro offsets
# ============================================================================

# Run from the project's root:
#   CLOCK_DATABASE=build/mhc/6_final.odb \
#   CLOCK_SPEF="slow build/mhc/6_final_slow.spef fast build/mhc/6_final_fast.spef" \
#   openroad -no_init -no_splash -exit scripts/clock_report.tcl
# Without CLOCK_SPEF the wires are estimated from placement, or from global
# routes with CLOCK_ROUTE=global, as the leaf nets will route.

source flow/settings.tcl
source flow/backend.tcl

set database $::env(CLOCK_DATABASE)
set spef_files {}
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_files $::env(CLOCK_SPEF)
}
set report_file $report_dir/[file rootname [file tail $database]]_clock_summary.rpt

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Sign-off judges clock pin slew at the typical corner, which the flow does
# not load, so it is added here beside the slow and fast ones.
set files {}
foreach vt $vt_flavours {
  set flavour ${vt}VT
  lappend files \
    $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $macro_cells {
  lappend files $lib_dir/$macro.lib
}
dict set liberty_files typical $files

read_db $database
read_timing_views
set_parasitic_estimates

# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's file.
if {[llength $spef_files]} {
  dict for {corner file_name} $spef_files {
    read_spef -corner $corner $file_name
  }
  if {![dict exists $spef_files typical]} {
    read_spef -corner typical [dict get $spef_files slow]
  }
} elseif {[info exists ::env(CLOCK_ROUTE)] && $::env(CLOCK_ROUTE) eq "global"} {
  foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set slew_limit 60.0
set period     [expr {[get_property [get_clocks core_clk] period]}]
set port_limit [expr {0.05 * $period}]

proc clock_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [get_scenes $scene] max 0 2]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc scene_times {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      lappend times [list $pin $time]
    }
  }
  return $times
}

set lines {}
lappend lines [format "%-9s %-8s %9s %9s %9s %9s %-44s %9s %9s %9s %6s  %s" \
  clock scene latency least most spread "worst port register" "offset" \
  "macro min" "macro max" slew "over" "worst slew pin"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers [register_clock_pins $clock]
  set ports     [port_register_clock_pins $clock]
  set macros    [macro_clock_pins $clock]
  foreach scene [get_scenes] {
    set times [lmap entry [scene_times $registers $scene] {lindex $entry 1}]
    lassign [spread $times] low mean high

    set worst_port ""
    set worst_offset 0.0
    foreach entry [scene_times $ports $scene] {
      lassign $entry pin time
      if {abs($time - $mean) > abs($worst_offset)} {
        set worst_offset [expr {$time - $mean}]
        set worst_port [get_full_name $pin]
      }
    }

    set macro_low  ""
    set macro_high ""
    set offsets [lmap entry [scene_times $macros $scene] {expr {[lindex $entry 1] - $mean}}]
    if {[llength $offsets]} {
      set macro_low  [format %.1f [tcl::mathfunc::min {*}$offsets]]
      set macro_high [format %.1f [tcl::mathfunc::max {*}$offsets]]
    }

    set worst_slew 0.0
    set slew_pin ""
    set over 0
    foreach pin [concat [all_registers -clock $clock -clock_pins] $macros] {
      set slew [clock_pin_slew $pin $scene]
      if {$slew > $slew_limit} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin [get_full_name $pin]
      }
    }

    lappend lines [format "%-9s %-8s %9.1f %9.1f %9.1f %9.1f %-44s %9.1f %9s %9s %6.1f %6d  %s" \
      $clock_name $scene $mean $low $high [expr {$high - $low}] $worst_port $worst_offset \
      $macro_low $macro_high $worst_slew $over $slew_pin]
  }
}

set header [list \
  "Clock arrivals at the register clock pins (ps), with the port registers" \
  "against the register mean (limit [format %.1f $port_limit] ps), the macro clock pins" \
  "against the register mean, and clock pin slew (limit $slew_limit ps)" ""]
set channel [open $report_file w]
puts $channel [join [concat $header $lines] \n]
close $channel
puts [join [concat $header $lines] \n]
