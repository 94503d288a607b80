# ============================================================================
# place.tcl  Placement, scan stitching and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] global_route.tcl]

read_db $build_dir/2_floorplan.odb
read_timing_views
set_parasitic_estimates
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc stage_time {label} {
  global stage_start report_dir
  set now  [clock seconds]
  set line [format "%-24s %6d s" $label [expr {$now - $stage_start}]]
  puts $line
  set report [open $report_dir/place_runtime.rpt a]
  puts $report $line
  close $report
  set stage_start $now
}
set stage_start [clock seconds]
file delete $report_dir/place_runtime.rpt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which is the
# ideal edge until the tree is built.
set ::clock_tree_built 0

# OpenSTA only warns when an SDC object matches nothing, so its output is
# captured and those warnings stop the run.
utl::teeStringBegin
set sdc_failed [catch {read_sdc constraints/func.sdc} sdc_error]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
  error "constraints/func.sdc: $sdc_error"
}
set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no valid objects).*$} $sdc_log]
if {[llength $unmatched]} {
  error "constraints/func.sdc names objects that do not exist:\n[join $unmatched \n]"
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  if {[$box yMin] % [expr {round(0.048 * $dbu)}] != 0 || [$box xMin] % [expr {round(0.432 * $dbu)}] != 0} {
    error "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the track grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

proc check_supplies {} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The target density follows from the cells against the free row area, with
# headroom for scan stitching, port buffers and repair.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set free_utilization [expr {$cell_area / $row_area}]
set density [expr {min(0.70, $free_utilization + 0.20)}]
puts [format "cells %.1f um2 in %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

global_placement -timing_driven -routability_driven -density $density
stage_time "global placement"

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# Scan flops of each clock domain, with their placed centres.
proc domain_flops {clock_name} {
  global block
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $flops
}

# A serpentine through horizontal bands, running south or north, with the
# direction along x turning in every band.
proc serpentine {flops direction} {
  set band_height 5.4
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Each core chain takes an equal slab of flops by x, runs south through the
# western half and back north through the eastern half, so that both of its
# ends face the scan ports on the north edge.
proc core_chains {flops count} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set slab  [lrange $flops $first $last]
    set half  [expr {[llength $slab] / 2}]
    lappend chains [concat [serpentine [lrange $slab 0 [expr {$half - 1}]] south] \
                           [serpentine [lrange $slab $half end] north]]
  }
  return $chains
}

proc stitch_chain {index flops} {
  global block
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $flops {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The netlist ties the output port low. A tie cell left without a load
  # is removed.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

set core_flops [domain_flops core_clk]
set apb_flops  [domain_flops apb_pclk]
set domains {}
foreach flop [concat $core_flops $apb_flops] {
  dict incr domains [lindex $flop 0]
}
dict for {inst count} $domains {
  if {$count > 1} {
    error "[$inst getName] is clocked from both domains"
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[dict size $domains] != $scan_total} {
  error "[expr {$scan_total - [dict size $domains]}] scan flops have no core_clk or apb_pclk clock"
}

set chains [core_chains $core_flops 8]
lappend chains [serpentine $apb_flops south]
set chain_report [open $report_dir/scan_chains.rpt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  stitch_chain $index $chain
  puts $chain_report [format "chain %d  %-8s %5d flops" $index \
    [expr {$index < 8 ? "core_clk" : "apb_pclk"}] [llength $chain]]
}
close $chain_report
stage_time "scan stitching"

# Port buffers go in after stitching, so that the scan ports get theirs.
buffer_ports -inputs -outputs

# Every endpoint must be constrained once the chains are complete.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set problems [regexp -all -inline -line {^Warning: .*$} $setup_log]
if {[llength $problems]} {
  error "check_setup:\n[join $problems \n]"
}

# ----------------------------------------------------------------------------
# Design rules on the placement's estimates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
stage_time "repair design"

detailed_placement
optimize_mirroring
stage_time "detailed placement"

# ----------------------------------------------------------------------------
# Timing repair on a trial global route
# ----------------------------------------------------------------------------

# flow/global_route.tcl says why setup is judged on a trial route. Each
# repair's cells are legalized and their nets routed again before the next.
set trial_overflow [trial_route $report_dir/3_place_congestion.rpt 1]
stage_time "trial route"

repair_design
route_changes 3_place repair_design
repair_timing -setup
route_changes 3_place repair_setup
stage_time "repair timing"

# Legalization stretches some nets past the slew and capacitance limits
repair_design
route_changes 3_place repair_final
check_placement -verbose
stage_time "repair after legalization"

check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Timing is reported on the trial route, with the single signal figure's
# reading of the same netlist beside it.
proc report_setup_summary {report label} {
  foreach corner {slow fast} {
    puts $report [format "%-6s worst setup slack %9.1f ps  TNS %11.1f ps  (%s)" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] $label]
  }
}
set timing_report $report_dir/place_timing.rpt
set report [open $timing_report w]
puts $report "Trial global route: [llength [overflow_cells]] cells with overflow ($trial_overflow before repair)"
report_setup_summary $report "trial global route"
estimate_parasitics -placement
report_setup_summary $report "single signal figure"
estimate_parasitics -global_routing
close $report

# Worst paths at the slow corner, grouped by startpoint
set groups {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set name  [get_full_name $start]
  if {![dict exists $groups $name]} {
    dict set groups $name [dict create pin $start slack [get_property $path_end slack] paths 0 \
      endpoint [get_full_name [get_property $path_end endpoint]]]
  }
  dict set groups $name paths [expr {[dict get $groups $name paths] + 1}]
}
set report [open $timing_report a]
puts $report "\nStartpoints of the 1000 worst setup paths at the slow corner"
puts $report [format "%-60s %9s %6s  %s" startpoint "slack ps" paths "worst endpoint"]
set shown 0
dict for {name group} $groups {
  puts $report [format "%-60s %9.1f %6d  %s" $name [dict get $group slack] \
    [dict get $group paths] [dict get $group endpoint]]
  if {[incr shown] == 40} {
    break
  }
}
close $report
utl::redirectFileAppendBegin $timing_report
set shown 0
dict for {name group} $groups {
  report_checks -path_delay max -corner slow -from [dict get $group pin] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  if {[incr shown] == 10} {
    break
  }
}
utl::redirectFileEnd

set placed 0
set tap_count 0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr tap_count
  } else {
    incr placed
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area [[odb::dbDoubleProperty_find $block keepout_area_um2] getValue]
utl::redirectFileBegin $report_dir/place_design.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
set report [open $report_dir/place_design.rpt a]
puts $report [format "%-32s %8d" "standard cells" $placed]
puts $report [format "%-32s %8d" "taps and end caps" $tap_count]
puts $report [format "%-32s %8d" "macros" [llength $macros]]
puts $report [format "%-32s %8.1f %%" "utilization, core less keep-out" \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_area - $keepout_area)}]]
puts $report [format "%-32s %8.1f %%" "utilization, whole core" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $timing_report | head -60]

end_trial_route
write_db $build_dir/3_place.odb
