# ============================================================================
# floorplan.tcl  Outline, pins, macros, taps, scan flops and power grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set netlist $build_dir/1_synth.v
read_verilog $netlist
link_design mhc

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc snap {value step} {
  return [expr {$step * round(double($value) / $step)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization counts the synthesized cells and the macros against the core
# less the keep-out, which takes a quarter of the width by a fifth of the
# height.
set target_utilization 0.52
set aspect_ratio       1.6
set keepout_share      [expr {0.25 * 0.2}]
set core_margin        1.08

# One row is 0.27 um and the M4 pitch 0.048 um; a site is 0.054 um and the
# M5 pitch 0.048 um.
set height_step 2.16
set width_step  0.432

# The outline was sized this way at RTL freeze and is frozen since (die
# 278.208 x 174.960 um). Sized again from run F3's larger netlist it grew
# to 279.936 um, over the specification's die area, so the frozen core is
# used and the sized one is only reported.
set core_area   [expr {($cell_area + $macro_area) / ($target_utilization * (1.0 - $keepout_share))}]
set sized_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $height_step]
set sized_width  [snap [expr {$core_area / $sized_height}] $width_step]
set core_height 172.800
set core_width  276.048
puts "core sized from the netlist $sized_width x $sized_height um, frozen $core_width x $core_height um"
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]

odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# ----------------------------------------------------------------------------
# Keep-out for the monitor
# ----------------------------------------------------------------------------

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set keepout_x0 [expr {$core_x1 - [snap [expr {($core_x1 - $core_x0) / 4.0}] $width_step]}]
set keepout_y0 [expr {$core_y1 - [snap [expr {($core_y1 - $core_y0) / 5.0}] $row_height]}]
set keepout    [list $keepout_x0 $keepout_y0 $die_width $die_height]
set keepout_area [expr {($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
odb::dbDoubleProperty_create $block keepout_area_um2 $keepout_area

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y0 || [microns [$box xMax]] <= $keepout_x0} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {([to_dbu $keepout_x0] - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}

# The supply rail on the lower edge belongs to the last row below, so the
# routing blockage starts clear of it.
set rail_clearance 0.045
set blocked [lreplace $keepout 1 1 [expr {$keepout_y0 + $rail_clearance}]]
odb::dbBlockage_create $block {*}[lmap value $keepout {to_dbu $value}]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $blocked {to_dbu $value}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports matching each pattern, bus bits in ascending order.
proc ports {args} {
  global block
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc track_snap {layer_name axis value} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([to_dbu $value] - $origin) / double($step))}]
  return [microns [expr {$origin + $index * $step}]]
}

# Spread the ports evenly from one coordinate to the other along an edge,
# each on a routing track of the edge's pin layer.
proc spread_pins {edge names from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical tech
  set length 0.24
  set count  [llength $names]
  set step   [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      west  { set layer $pin_layer_horizontal; set x [expr {$length / 2}] }
      east  { set layer $pin_layer_horizontal; set x [expr {$die_width - $length / 2}] }
      south { set layer $pin_layer_vertical;   set y [expr {$length / 2}] }
      north { set layer $pin_layer_vertical;   set y [expr {$die_height - $length / 2}] }
    }
    set width [[$tech findLayer $layer] getWidth]
    if {$edge in {west east}} {
      set y [track_snap $layer y $position]
      set size [list $length [microns $width]]
    } else {
      set x [track_snap $layer x $position]
      set size [list [microns $width] $length]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set position [expr {$position + $step}]
  }
}

set edge_margin 7.0

set west_pins [ports hit0_valid hit0_ready hit0_slot* hit0_record* \
                     hit1_valid hit1_ready hit1_slot* hit1_record* \
                     push_valid push_ready push_slot* push_double push_entry0* push_entry1*]
spread_pins west $west_pins [expr {$die_height - $edge_margin}] $edge_margin

set south_pins [ports launch_valid launch_ready launch_slot* launch_root* launch_tmax* \
                      core_rst_n core_clk \
                      pop_req_valid pop_req_ready pop_req_slot* \
                      pop_valid pop_ready pop_slot* pop_empty pop_node* pop_tcull*]
spread_pins south $south_pins $edge_margin [expr {$die_width - $edge_margin}]

set east_pins [ports drain_valid drain_ready drain_slot* drain_beat* drain_last \
                     drain_count* drain_overflow drain_data*]
spread_pins east $east_pins $edge_margin [expr {$keepout_y0 - $edge_margin}]

set north_pins [ports scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north_pins {*}[ports apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
                             apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr]
lappend north_pins "scan_in\[8\]" "scan_out\[8\]"
spread_pins north $north_pins $edge_margin [expr {$keepout_x0 - $edge_margin}]

set placed_pins [concat $west_pins $south_pins $east_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Banks in order of the last bracketed index in their names (rank or depth).
proc banks {master_name} {
  global block
  set indexed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {.*\[(\d+)\]} $name -> index]} {
      set index 0
    }
    lappend indexed [list $index $inst]
  }
  set indexes [lsort -unique [lmap item $indexed {lindex $item 0}]]
  if {[llength $indexes] != [llength $indexed]} {
    error "$master_name instances do not carry distinct indexes"
  }
  return [lmap item [lsort -integer -index 0 $indexed] {lindex $item 1}]
}

# Origins sit on the M5 pitch and the site grid in x, and on the M4 pitch in y
# so that every macro pin lies on an M4 track.
proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu [snap $x 0.432]] [to_dbu [snap $y 0.048]]
  $inst setPlacementStatus LOCKED
}

proc box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set hit_banks   [banks $hit_bank]
set stack_banks [banks $stack_bank]
set cull_banks  [banks $cull_store]
if {[llength $hit_banks] != $ranks || [llength $stack_banks] != 8 || [llength $cull_banks] != 1} {
  error "expected $ranks hit banks, 8 stack banks and one culling store"
}

set bank_width   [microns [[$db findMaster $hit_bank] getWidth]]
set hit_height   [microns [[$db findMaster $hit_bank] getHeight]]

set west_strip   14.0
set south_strip  14.0
set north_strip  14.0
set east_strip   14.0
set channel      12.0
set pair_gap     3.0
set pair_width   [expr {2 * $bank_width + $channel}]
set pair_pitch   [expr {$pair_width + $pair_gap}]
set row_pairs    4

# The strips are measured from the die edges.
set stack_row_y  $south_strip
set hit_row_y    [expr {$die_height - $north_strip - $hit_height}]

# Each pair faces its channel: the western bank is mirrored so that its pins,
# on the west edge of the abstract, turn east.
proc place_pair {west_inst east_inst x y} {
  global bank_width channel
  place_bank $west_inst $x $y MY
  place_bank $east_inst [expr {$x + $bank_width + $channel}] $y R0
}

for {set pair 0} {$pair < $row_pairs} {incr pair} {
  set x [expr {$west_strip + $pair * $pair_pitch}]
  place_pair [lindex $stack_banks [expr {2 * $pair}]] [lindex $stack_banks [expr {2 * $pair + 1}]] $x $stack_row_y
  if {2 * $pair + 1 < $ranks} {
    place_pair [lindex $hit_banks [expr {2 * $pair}]] [lindex $hit_banks [expr {2 * $pair + 1}]] $x $hit_row_y
  }
}

set hit_row_pairs [expr {min($ranks / 2, $row_pairs)}]
set hit_row_east  [lindex [box [lindex $hit_banks [expr {2 * $hit_row_pairs - 1}]]] 2]
if {$hit_row_east > $keepout_x0} {
  error "hit row ends at $hit_row_east um, inside the keep-out at $keepout_x0 um"
}

# With ten ranks the row holds four pairs, and the fifth stands in the east
# region below the keep-out.
if {$ranks > 2 * $row_pairs} {
  set x [expr {$die_width - $east_strip - $pair_width}]
  set y [expr {$keepout_y0 - $pair_gap - $hit_height}]
  place_pair [lindex $hit_banks 8] [lindex $hit_banks 9] $x $y
}

set stack_row_east [lindex [box [lindex $stack_banks 7]] 2]
place_bank [lindex $cull_banks 0] [expr {$stack_row_east + $channel}] $stack_row_y R0

# Macros inside the core, apart from each other and from the keep-out
set macros [concat $hit_banks $stack_banks $cull_banks]
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    error "[$inst getName] lies outside the core"
  }
  if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
    error "[$inst getName] overlaps the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

proc block_area {x0 y0 x1 y1 {soft 0}} {
  global block
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

# Back-to-back gaps between pairs
foreach row [list $hit_banks $stack_banks] {
  set pairs [expr {min([llength $row] / 2, $row_pairs)}]
  for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    lassign [box [lindex $row [expr {2 * $pair + 1}]]] west_x0 y0 west_x1 y1
    lassign [box [lindex $row [expr {2 * $pair + 2}]]] east_x0
    block_area $west_x1 $y0 $east_x0 $y1
  }
}

# Sliver between the last hit bank and the keep-out, too narrow for a row
set min_row_width 5.0
lassign [box [lindex $hit_banks [expr {2 * $hit_row_pairs - 1}]]] x0 y0 x1 y1
if {$keepout_x0 - $x1 < $min_row_width && $y1 > $keepout_y0} {
  block_area $x1 [expr {max($y0, $keepout_y0)}] $keepout_x0 $y1
}

# Soft blockages keep the channel mouths free of cells, so that the bank
# buses can leave the channels.
set mouth_depth 2.0
foreach row [list $hit_banks $stack_banks] {
  foreach {west_inst east_inst} $row {
    lassign [box $west_inst] x0 y0 channel_x0 y1
    lassign [box $east_inst] channel_x1
    foreach edge [list $y0 $y1] {
      block_area $channel_x0 [expr {$edge - $mouth_depth}] $channel_x1 [expr {$edge + $mouth_depth}] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Row pieces left in the gaps between macros are dropped. Each remaining
# piece has a tap at both ends, so the narrow channel rows are covered too.
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 1.08 \
  -halo_width_y 0.54 \
  -row_min_width $min_row_width

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    error "row [$row getName] has no tap"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Synchronizer flops are kept out of scan. The wrappers instantiate their
# flops by name, so a synchronizer flop is one whose path ends in a wrapper
# instance and one of the wrapper's cell instances, read from the RTL.
set wrapper_instances {}
set sync_cells {}
foreach source [glob rtl/*.sv] {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {line name} [regexp -all -inline -line {^\s*(?:mhc_sync|mhc_reset_sync)\s+(\w+)\s*\(} $text] {
    lappend wrapper_instances $name
  }
  if {[file rootname [file tail $source]] in {mhc_sync mhc_reset_sync}} {
    foreach {line name} [regexp -all -inline -line {^\s*DFF\w+\s+(\w+)\s*\(} $text] {
      lappend sync_cells $name
    }
  }
}
if {[llength $wrapper_instances] == 0 || [llength $sync_cells] == 0} {
  error "no synchronizer wrapper or flop found in the RTL"
}

proc is_synchronizer {inst} {
  global wrapper_instances sync_cells
  set path [split [string map {\\ {}} [$inst getName]] ./]
  return [expr {[llength $path] >= 2 &&
                [lindex $path end] in $sync_cells &&
                [lindex $path end-1] in $wrapper_instances}]
}

# The kit's scan flop has no asynchronous reset and only a QN output, so
# each chain inverts at every stage. SI stays open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
set sync_flops  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    incr sync_flops
    continue
  }
  if {![regexp {^DFFHQNx\d(_ASAP7_75t_\w+)$} $master_name -> flavour]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1$flavour] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr scan_flops
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set utilization  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area)}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-32s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-32s %10.3f x %.3f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-32s %10.3f x %.3f um from x %.3f y %.3f" "keep-out in the core" \
  [expr {$core_x1 - $keepout_x0}] [expr {$core_y1 - $keepout_y0}] $keepout_x0 $keepout_y0]
puts $report [format "%-32s %10.2f %%" "utilization, core less keep-out" $utilization]
puts $report [format "%-32s %10d" "instances" [llength [$block getInsts]]]
puts $report [format "%-32s %10d" "scan flops" $scan_flops]
puts $report [format "%-32s %10d" "synchronizer flops" $sync_flops]
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/2_floorplan.odb
