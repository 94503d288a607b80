# ============================================================================
# correlation.tcl  Wire estimates against the routed block's parasitics
# ============================================================================
#
#   BUILD_DIR=build/mhc RANKS=8 CORRELATION_OUT=build/correlation \
#     openroad -no_init -no_splash -exit scripts/correlation.tcl
#
# CORRELATION_DB (default 6_final.odb in BUILD_DIR) must hold the detailed
# wires and the global-route guides. CORRELATION_SPEF names the extracted
# parasitics (default 6_final_slow.spef beside it). CORRELATION_ESTIMATES
# may name a Tcl file sourced after the flow's estimate settings, to time
# the same paths under another estimate or a new global route; for the
# kit's own figures it sets the three factors of flow/settings.tcl to 1
# and calls set_signal_estimates. CORRELATION_SLACK (ps, default 0) and
# CORRELATION_PATHS choose the extracted paths. The router
# skips nets that already have wires, so a new route needs 5_1_grt.odb.
#
# The placement and clock tree stages time the block on a trial global
# route (flow/global_route.tcl). With CORRELATION_PLACEMENT=trial the
# placement column is such a route of the same placement: once the global
# column is measured on the stored guides, and the routed geometry read,
# every wire and guide is dropped and the block routed afresh as those
# stages route it. Unset or "figure", the placement column is the single
# signal figure of flow/settings.tcl.

source flow/settings.tcl
source flow/backend.tcl

set database   [expr {[info exists ::env(CORRELATION_DB)] ?
                      $::env(CORRELATION_DB) : "$build_dir/6_final.odb"}]
set spef       [expr {[info exists ::env(CORRELATION_SPEF)] ?
                      $::env(CORRELATION_SPEF) : "$build_dir/6_final_slow.spef"}]
set out_dir    $::env(CORRELATION_OUT)
set path_count [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 50}]
set net_count  [expr {[info exists ::env(CORRELATION_NETS)] ? $::env(CORRELATION_NETS) : 50}]
set slack_max  [expr {[info exists ::env(CORRELATION_SLACK)] ? $::env(CORRELATION_SLACK) : 0}]
set placement_source [expr {[info exists ::env(CORRELATION_PLACEMENT)] && $::env(CORRELATION_PLACEMENT) ne "" ?
                            $::env(CORRELATION_PLACEMENT) : "figure"}]
if {$placement_source ni {figure trial}} {
  error "CORRELATION_PLACEMENT must be figure or trial, not $placement_source"
}
file mkdir $out_dir

read_db $database
read_timing_views
set_parasitic_estimates
if {[info exists ::env(CORRELATION_ESTIMATES)] && $::env(CORRELATION_ESTIMATES) ne ""} {
  source $::env(CORRELATION_ESTIMATES)
}
set ::clock_tree_built 1

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set scene   [lindex [get_scenes] 0]
set sources {placement global extracted}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc ff {farads} {
  expr {$farads * 1e15}
}

# ----------------------------------------------------------------------------
# Path and net measures
# ----------------------------------------------------------------------------

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Pins, arrivals and net hops of one path end. A hop runs from a driver to
# the next pin on the path, and its wire delay is the arrival difference.
proc path_record {path_end} {
  set pins {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend pins [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set hops {}
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set from [get_pins -quiet [lindex $pins $index]]
    if {$from eq "" || [get_property $from direction] ne "output"} {
      continue
    }
    set to [lindex $pins [expr {$index + 1}]]
    set net [get_full_name [get_nets -of_objects [pin_or_port $to]]]
    lappend hops [list $net [lindex $pins $index] $to \
      [expr {[lindex $arrivals [expr {$index + 1}]] - [lindex $arrivals $index]}]]
  }
  dict create \
    slack    [ps [$path_end slack]] \
    required [ps [$path_end data_required_time]] \
    launch   [lindex $arrivals 0] \
    capture  [ps [$path_end target_clk_delay]] \
    arrival  [ps [$path_end data_arrival_time]] \
    pins     $pins \
    hops     $hops
}

# The same pins timed again under the parasitics now loaded
proc retime_path {pins} {
  set arguments [list -from [pin_or_port [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end-1] {
    lappend arguments -through [get_pins $pin]
  }
  lappend arguments -to [pin_or_port [lindex $pins end]]
  set path_ends [find_timing_paths -path_delay max -corner slow {*}$arguments]
  if {![llength $path_ends]} {
    return ""
  }
  path_record [lindex $path_ends 0]
}

proc net_wire_cap {net_name} {
  global scene
  ff [sta::Net_wire_capacitance [get_nets $net_name] $scene max]
}

# Measures one parasitic source: the slack of every path and the wire
# delay and wire capacitance of every hop on them.
proc measure_source {source} {
  global paths measured
  dict set measured $source wns [worst_slack -corner slow -max]
  dict set measured $source tns [total_negative_slack -corner slow -max]
  foreach index [dict keys $paths] {
    set record [retime_path [dict get $paths $index pins]]
    dict set measured $source path $index $record
    if {$record eq ""} {
      continue
    }
    foreach hop [dict get $record hops] {
      lassign $hop net from to delay
      dict set measured $source hop "$from $to" $delay
      dict set measured $source cap $net [net_wire_cap $net]
    }
  }
}

# Routed length per layer and via count per cut layer, from the wire. A
# trial route drops the wires, so their geometry is read before it.
set layer_cache {}
proc routed_layers {net_name} {
  global layer_cache
  if {[dict exists $layer_cache $net_name]} {
    return [dict get $layer_cache $net_name]
  }
  set lengths {}
  set vias {}
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      dict incr vias $cut
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  list $lengths $vias
}

# Steiner lengths of every net, by driver pin, as the estimator builds them
proc steiner_lengths {} {
  utl::teeStringBegin
  report_long_wires 1000000
  set text [utl::teeStringEnd]
  set lengths {}
  foreach {- driver steiner} [regexp -all -inline -line {^(\S+) manhtn \S+ steiner (\S+)} $text] {
    dict set lengths $driver $steiner
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Extracted parasitics and the worst paths
# ----------------------------------------------------------------------------

read_spef -corner slow $spef
read_sdc constraints/func.sdc

set paths {}
set index 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
                    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
  dict set paths $index [path_record $path_end]
  if {[incr index] == $path_count} {
    break
  }
}
measure_source extracted

# Wire geometry does not depend on the parasitics, so it is read once.
set geometry {}
set steiner [steiner_lengths]
set layer_names {M1 M2 M3 M4 M5 M6 M7}
set cut_names {V1 V2 V3 V4 V5 V6}

# ----------------------------------------------------------------------------
# Estimates on the same placement
# ----------------------------------------------------------------------------

if {$placement_source eq "figure"} {
  estimate_parasitics -placement
  read_sdc constraints/func.sdc
  measure_source placement
}

estimate_parasitics -global_routing
read_sdc constraints/func.sdc
measure_source global

utl::teeStringBegin
report_wire_length -summary -detailed_route
set wire_summary [utl::teeStringEnd]

if {$placement_source eq "trial"} {
  foreach index [dict keys $paths] {
    foreach hop [dict get $paths $index hops] {
      set net [lindex $hop 0]
      if {![dict exists $layer_cache $net]} {
        dict set layer_cache $net [routed_layers $net]
      }
    }
  }
  set dropped 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  grt::clear_route_guides
  puts "Trial route: wires of $dropped nets dropped"
  source flow/global_route.tcl
  trial_route $out_dir/trial_congestion.rpt 0
  read_sdc constraints/func.sdc
  measure_source placement
}

# ----------------------------------------------------------------------------
# Net table
# ----------------------------------------------------------------------------

# Each net is ranked by its worst extracted hop on the paths
set nets {}
dict for {index record} $paths {
  foreach hop [dict get $record hops] {
    lassign $hop net from to delay
    set key "$from $to"
    if {![dict exists $nets $net] || [dict get $nets $net delay] < $delay} {
      dict set nets $net [dict create delay $delay driver $from hop $key]
    }
  }
}
set ranked [lsort -real -decreasing -stride 2 -index {1 1} $nets]

proc hop_delay {source key} {
  global measured
  if {[dict exists $measured $source hop $key]} {
    return [format %.1f [dict get $measured $source hop $key]]
  }
  return "-"
}

proc wire_cap {source net} {
  global measured
  if {[dict exists $measured $source cap $net]} {
    return [format %.2f [dict get $measured $source cap $net]]
  }
  return "-"
}

set header [format "%-44s %5s | %7s %7s %7s | %7s %7s %7s | %7s %7s %5s | %5s %5s %5s %5s %5s %5s | %4s" \
  net fan "plc ps" "grt ps" "ext ps" "plc fF" "grt fF" "ext fF" \
  "route" steiner ratio M2 M3 M4 M5 M6 M7 vias]
set lines [list "Worst $net_count nets on the worst [dict size $paths] setup paths at the slow corner" \
  "Wire delay on the path (ps), wire capacitance (fF), routed and Steiner length (um), routed length per layer (%)" \
  $header [string repeat - [string length $header]]]
set shown 0
foreach {net info} $ranked {
  if {[incr shown] > $net_count} {
    break
  }
  set key [dict get $info hop]
  set driver [dict get $info driver]
  lassign [routed_layers $net] lengths vias
  set routed 0.0
  foreach layer $layer_names {
    if {[dict exists $lengths $layer]} {
      set routed [expr {$routed + [dict get $lengths $layer] / double($microns)}]
    }
  }
  set shares {}
  foreach layer [lrange $layer_names 1 end] {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($microns) : 0.0}]
    lappend shares [expr {$routed > 0 ? round(100.0 * $length / $routed) : 0}]
  }
  set via_total 0
  dict for {cut count} $vias {
    incr via_total $count
  }
  set tree [expr {[dict exists $steiner $driver] ? [dict get $steiner $driver] : 0.0}]
  set ratio [expr {$tree > 0 ? [format %.2f [expr {$routed / $tree}]] : "-"}]
  set fanout [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
  dict set geometry $net [dict create routed $routed steiner $tree lengths $lengths vias $vias]
  lappend lines [format "%-44s %5d | %7s %7s %7s | %7s %7s %7s | %7.1f %7.1f %5s | %5d %5d %5d %5d %5d %5d | %4d" \
    [string range $net 0 43] $fanout \
    [hop_delay placement $key] [hop_delay global $key] [hop_delay extracted $key] \
    [wire_cap placement $net] [wire_cap global $net] [wire_cap extracted $net] \
    $routed $tree $ratio {*}$shares $via_total]
}

# ----------------------------------------------------------------------------
# Path table
# ----------------------------------------------------------------------------

proc path_figure {source index field} {
  global measured
  set record [dict get $measured $source path $index]
  if {$record eq ""} {
    return "-"
  }
  format %.1f [dict get $record $field]
}

proc wire_sum {source index} {
  global measured
  set record [dict get $measured $source path $index]
  if {$record eq ""} {
    return "-"
  }
  set total 0.0
  foreach hop [dict get $record hops] {
    set total [expr {$total + [lindex $hop 3]}]
  }
  format %.1f $total
}

proc cell_sum {source index} {
  global measured
  set record [dict get $measured $source path $index]
  if {$record eq ""} {
    return "-"
  }
  format %.1f [expr {[dict get $record arrival] - [dict get $record launch] - [wire_sum $source $index]}]
}

lappend lines "" "Slack of the same paths under each source, with the launch clock arrival and the data path's wire and cell delay (ps)"
set header [format "%4s %-46s | %7s %7s %7s | %6s %6s %6s | %6s %6s %6s | %6s %6s %6s" \
  path endpoint "plc" "grt" "ext" "clk" "clk" "clk" "wire" "wire" "wire" "cell" "cell" "cell"]
lappend lines $header [string repeat - [string length $header]]
dict for {index record} $paths {
  set row [list $index [string range [lindex [dict get $record pins] end] 0 45]]
  foreach field {slack launch} {
    foreach source $sources {
      lappend row [path_figure $source $index $field]
    }
  }
  foreach source $sources {
    lappend row [wire_sum $source $index]
  }
  foreach source $sources {
    lappend row [cell_sum $source $index]
  }
  lappend lines [format "%4d %-46s | %7s %7s %7s | %6s %6s %6s | %6s %6s %6s | %6s %6s %6s" {*}$row]
}

lappend lines "" "Worst and total negative setup slack at the slow corner (ps)"
foreach source $sources {
  lappend lines [format "%-10s WNS %9.1f  TNS %12.1f" $source \
    [dict get $measured $source wns] [dict get $measured $source tns]]
}

set steiner_total 0.0
dict for {driver length} $steiner {
  set steiner_total [expr {$steiner_total + $length}]
}
lappend lines "" [format "Placement column: %s" [expr {$placement_source eq "trial" ?
  "a trial global route of the same placement" : "the single signal figure"}]]
lappend lines "" [format "Steiner length of every net %.0f um, routed length by layer:" $steiner_total] \
  {*}[lrange [split [string trim $wire_summary] \n] 1 end]

set channel [open $out_dir/correlation.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Raw figures for further analysis
# ----------------------------------------------------------------------------

set channel [open $out_dir/correlation_nets.tsv w]
puts $channel [join [concat {net driver load} $sources {plc_fF grt_fF ext_fF routed_um steiner_um} \
  $layer_names $cut_names] \t]
dict for {net info} $geometry {
  set key [dict get $nets $net hop]
  set row [concat [list $net {*}$key] \
    [lmap source $sources {hop_delay $source $key}] \
    [lmap source $sources {wire_cap $source $net}] \
    [list [format %.2f [dict get $info routed]] [dict get $info steiner]]]
  foreach layer $layer_names {
    lappend row [expr {[dict exists $info lengths $layer] ?
                       [format %.2f [expr {[dict get $info lengths $layer] / double($microns)}]] : 0}]
  }
  foreach cut $cut_names {
    lappend row [expr {[dict exists $info vias $cut] ? [dict get $info vias $cut] : 0}]
  }
  puts $channel [join $row \t]
}
close $channel

set channel [open $out_dir/correlation_paths.tsv w]
puts $channel [join {path source slack required launch capture arrival pins} \t]
dict for {index record} $paths {
  foreach source $sources {
    set timed [dict get $measured $source path $index]
    if {$timed eq ""} {
      continue
    }
    puts $channel [join [list $index $source \
      [format %.1f [dict get $timed slack]] [format %.1f [dict get $timed required]] \
      [format %.1f [dict get $timed launch]] [format %.1f [dict get $timed capture]] \
      [format %.1f [dict get $timed arrival]] \
      [join [dict get $timed pins] ,]] \t]
  }
}
close $channel
