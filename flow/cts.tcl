# ============================================================================
# cts.tcl  Clock trees, early macro clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] global_route.tcl]

read_db $build_dir/3_place.odb
read_timing_views
read_constraints
set_parasitic_estimates
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAM clock pins on a macro tree of their own
# with an arbitrary offset. They are taken off here and hung back on the
# register tree below, at a point chosen for the offset that SRAM hold needs.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![sta::is_clock [get_pins [$iterm getName]]]} {
      continue
    }
    set clock [get_name [lindex [get_property [get_pins [$iterm getName]] clocks] 0]]
    dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet] $clock]
  }
}
dict for {name pins} $macro_clocks {
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength [concat {*}[dict values $macro_clocks]]]"

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# The placer leaves a gate where its enable logic pulls it, up to 47 um from
# the registers that it clocks. The tree below a gate starts at the centre of
# its registers, so a gate is moved there and the wire between the two is
# saved. A gate whose registers spread wider than this (half the perimeter
# of their box) stays beside its enable logic: its tree spans the registers
# from any point, and in trial T9 the intake entry gates, whose 142
# registers spread over 274 um, moved 130 um from their enable logic, and
# their gating checks from the hit ports failed by 40 ps after repair.
set gate_move_span 60.0
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A gate whose registers spread wider than the move span gets copies, one
# for each cluster of about this many registers, each on the gate's clock,
# enable and test enable. The tree below one gate spanned up to 294 um (the
# compare stage's 139 registers), so that the gate's clock came some 180 ps
# before its registers' and its enable had that much less time: in trial
# T11 the intake entry gates' checks from the hit ports failed by 50.7 ps
# after repair. A copy beside its cluster needs a tree of a level or two.
set gate_cluster_size 24
set gate_copy_index   100

# Clusters of points {x y ...} by k-means from an even split along the
# longer side; returns a cluster number for each point
proc point_clusters {points count} {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set n [llength $xs]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [expr {$axis ? $ys : $xs}]]
  set labels [lrepeat $n 0]
  for {set i 0} {$i < $n} {incr i} {
    lset labels [lindex $order $i] [expr {$i * $count / $n}]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set size  [lrepeat $count 0]
    for {set i 0} {$i < $n} {incr i} {
      set k [lindex $labels $i]
      lset sum_x $k [expr {[lindex $sum_x $k] + [lindex $xs $i]}]
      lset sum_y $k [expr {[lindex $sum_y $k] + [lindex $ys $i]}]
      lset size $k [expr {[lindex $size $k] + 1}]
    }
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
      if {[lindex $size $k]} {
        lappend centres [expr {[lindex $sum_x $k] / [lindex $size $k]}] [expr {[lindex $sum_y $k] / [lindex $size $k]}]
      } else {
        lappend centres Inf Inf
      }
    }
    set changed 0
    for {set i 0} {$i < $n} {incr i} {
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        set distance [expr {abs([lindex $xs $i] - [lindex $centres [expr {2 * $k}]]) +
                            abs([lindex $ys $i] - [lindex $centres [expr {2 * $k + 1}]])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      if {$best != [lindex $labels $i]} {
        lset labels $i $best
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  return $labels
}

set copied_gates 0
set gate_copies 0
set copied_names {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [$inst isFixed]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  set sinks {}
  set points {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend sinks $iterm
        lappend points $x $y
      }
    }
  }
  if {[llength $sinks] < 2 * $gate_cluster_size} {
    continue
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  if {$span <= $gate_move_span} {
    continue
  }
  set count [expr {int(round([llength $sinks] / double($gate_cluster_size)))}]
  set labels [point_clusters $points $count]
  regsub {^clone_[0-9]+_} [$inst getName] {} base_name
  for {set k 1} {$k < $count} {incr k} {
    set members {}
    foreach sink $sinks label $labels {
      if {$label == $k} {
        lappend members $sink
      }
    }
    if {![llength $members]} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clone_${gate_copy_index}_$base_name]
    incr gate_copy_index
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$copy getName]_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $members {
      $sink disconnect
      $sink connect $copy_net
    }
    dict set copied_names [$copy getName] 1
    incr gate_copies
  }
  dict set copied_names [$inst getName] 1
  incr copied_gates
}
puts "Clock gates copied by cluster: $copied_gates gates, $gate_copies copies"

set moved_gates 0
set gate_moves {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  if {$span > $gate_move_span && ![dict exists $copied_names [$inst getName]]} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend gate_moves [expr {(abs($x - $center_x) + abs($y - $center_y)) / double($microns)}]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - $center_x}] [expr {$origin_y + $y - $center_y}]
  incr moved_gates
}
detailed_placement
puts [format "Clock gates moved to their registers: %d, at most %.1f um" \
  $moved_gates [tcl::mathfunc::max 0.0 {*}$gate_moves]]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaf clusters are sized for the 60 ps clock pin slew at SS. A flop's clock
# pin is 0.46 fF and a leaf wire on M2 or M3 about 0.17 fF and 40 ohm a
# micron. Twenty flops within 25 um make about 9 fF of pins and 8 fF of
# wire, which a BUFx8 drives with 35 ps of slew at SS; the 1.1 kOhm to the
# far flop adds about 20 ps. The automatic choice of 30 flops within 50 um
# comes to 31 fF and 2.3 kOhm, about 90 ps.
#
# Clock gates are the tree builder's macro sinks, clustered four at a time
# up to 168 um apart unless told. Their clock pin is 2.1 fF, so six gates
# within 20 um give a BUFx8 the same load as a register leaf.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -macro_clustering_size 6 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------

set scenes {slow fast}

proc is_buffer_inst {inst} {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  expr {$cell ne "" && [$cell is_buffer]}
}

# Nets reached from the root through buffers alone, never through a gate
proc ungated_tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_inst $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Arrival at a pin for each scene, as a dict
proc scene_arrivals {pin} {
  global scenes
  set arrivals {}
  foreach scene $scenes {
    dict set arrivals $scene [clock_pin_arrival $pin $scene]
  }
  return $arrivals
}

proc nearest_distance {points x y} {
  set best Inf
  foreach {px py} $points {
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Weighted error of arrivals against targets, both dicts by scene
proc offset_error {arrivals targets} {
  global offset_weights
  set error 0.0
  dict for {scene target} $targets {
    set error [expr {$error + [dict get $offset_weights $scene] * abs([dict get $arrivals $scene] - $target)}]
  }
  return $error
}

proc mean_register_arrival {clock scene} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  lindex [spread $times] 1
}

# ----------------------------------------------------------------------------
# Small gated subtrees and leaf buffers
# ----------------------------------------------------------------------------

# A clock gate's enable must arrive before the gate's own clock edge, which
# comes before its registers' by the delay of the tree below the gate. The
# tree builder gives each status slot gate's 11 registers a tree of two
# levels, so in run F3 the gate's clock came 170 ps before its registers
# (276 against 446 ps at SS, u_status.g_slot[134]) and the gating checks
# from the stack's result slot failed by up to 31.2 ps at sign-off. A gate
# with this many registers or fewer, within the span that lets a gate move
# to them, therefore drives them itself, sized up for the load, and the gate
# balance below delays it as a whole: its clock input then comes only a gate
# delay and a leaf wire before its registers.
#
# In run F7 an ICGx3 gave the status slots' 11 registers, spread over 20 to
# 60 um, up to 80.3 ps of clock slew at SS (74 gates over 60 ps, 814 clock
# pins); with an ICGx5 on the same extracted wires the worst was 55 ps.
set small_gate_sinks  16
set small_gate_size   ICGx5

# Registers' clock pins alone, no buffer, gate or macro
proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_buffer_inst $inst] && ![is_clock_gate $inst] &&
        [[$iterm getMTerm] getName] eq "CLK"}
}

# Buffers, nets and sinks of the tree below a gate: {buffers nets sinks}
proc gated_subtree {gate} {
  set buffers {}
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_inst $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers [lrange $nets 1 end] $sinks
}

set collapsed_gates 0
set removed_buffers 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  lassign [gated_subtree $inst] buffers nets sinks
  if {![llength $buffers] || [llength $sinks] > $small_gate_sinks} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  if {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns) > $gate_move_span} {
    continue
  }
  set registers_only 1
  foreach sink $sinks {
    if {![is_register_clock $sink]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach sink $sinks {
    $sink connect $gate_net
  }
  set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
  $inst swapMaster [[ord::get_db] findMaster ${small_gate_size}_ASAP7_75t_$flavour]
  incr collapsed_gates
  incr removed_buffers [llength $buffers]
}
puts "Small gated subtrees: $collapsed_gates gates drive their registers, $removed_buffers tree buffers removed"

# The tree builder leaves some leaf buffers at their tap point rather than
# among their sinks: in F3's routed tree a BUFx12f drove the push stage's
# seven registers 100 to 150 um away on the signal layers, and the far ones
# saw 150 ps of slew at TT against 60. Moving such buffers to their sinks
# (trial T9) only moved the long wires up a level: one BUFx12f then drove
# eleven leaf buffers over 215 um, and the stack's registers below it came
# 192 ps late on global routes. A leaf whose registers' centre lies further
# than this from its buffer therefore gets a second buffer at that centre,
# which drives the registers; the first buffer drives it alone, one long
# wire to one pin.
set leaf_split_distance 30.0
set leaf_split_buffer   BUFx8_ASAP7_75t_L
set leaf_splits {}
set split_index 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" ||
      [[$output getNet] getSigType] ne "CLOCK" || ![is_buffer_inst $inst]} {
    continue
  }
  set net [$output getNet]
  set sinks {}
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_register_clock $iterm]} {
      set registers_only 0
      break
    }
    lappend sinks $iterm
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$registers_only || ![llength $sinks]} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [iterm_location $output] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($microns)}]
  if {$distance <= $leaf_split_distance} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_split_buffer] clkleafsplit_$split_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clkleafsplitnet_$split_index]
  $leaf_net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf_net
  }
  [$buffer findITerm Y] connect $leaf_net
  [$buffer findITerm A] connect $net
  lappend leaf_splits $distance
  incr split_index
}
detailed_placement
estimate_parasitics -placement
puts [format "Leaves given a buffer among their registers: %d, at most %.1f um from the first" \
  [llength $leaf_splits] [tcl::mathfunc::max 0.0 {*}$leaf_splits]]

# ----------------------------------------------------------------------------
# Gate balance
# ----------------------------------------------------------------------------

# The tree builder builds the tree below each clock gate on its own and then
# balances the gated trees against each other coarsely. After it, the mean
# arrival of the registers under one gate ranged from 397 to 477 ps at the
# slow corner, while the registers under any one gate spread by 5 to 20 ps.
# A gate whose registers come early is therefore delayed as a whole, by a
# chain of small buffers in front of its clock input, in rounds measured
# after each. Registers under no gate are left as built.
set pad_buffer      BUFx2_ASAP7_75t_L
set pad_threshold   8.0
set pad_percentile  0.95
set pad_stage_limit 6
set pad_index       0

# Puts a chain of cells between a load pin and its net, beside the load.
# Clock chains use the pad buffer; a data chain names its delay cell.
proc pad_chain {iterm stages {master_name ""} {prefix clkpad}} {
  global block pad_buffer pad_index
  if {$master_name eq ""} {
    set master_name $pad_buffer
  }
  set net [$iterm getNet]
  set sig_type [$net getSigType]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  set master [[ord::get_db] findMaster $master_name]
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$pad_index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}net_$pad_index]
    $net setSigType $sig_type
    [$buffer findITerm Y] connect $net
    incr pad_index
  }
  $iterm connect $net
}

# Takes up to count pad buffers out of the chain in front of a load pin, the
# nearest first, and returns how many it took
proc unpad_chain {iterm count} {
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkpad_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
  return $removed
}

# The clock gate above a register clock pin, through buffers alone, or ""
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {![is_buffer_inst $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# ----------------------------------------------------------------------------
# Macro clock branches
# ----------------------------------------------------------------------------

# Each macro gets one buffer beside its clock pin, fed from the net of its
# clock's ungated tree that lands the pin this much before the mean register
# arrival. Buffer delays shrink at the fast corner, so one offset cannot hold
# at both corners, and the errors of the two count alike.
set macro_clock_offset 35.0
set offset_weights     {slow 1.0 fast 1.0}
set macro_clock_buffer BUFx4_ASAP7_75t_L

# A trunk net feeds buffers alone. The delay of a net that fans out to sinks
# or clock gates is estimated too loosely before routing: branches hung on
# such nets came out 80 ps late.
proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer_inst [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Tap candidates of one clock: {net {scene arrival ...} {x y ...} trunk}
proc tap_candidates {root} {
  set candidates {}
  foreach net [ungated_tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [scene_arrivals [get_pins [$driver getName]]]
    if {"" in [dict values $arrival]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        lappend points {*}[iterm_location $iterm]
      }
    }
    lappend candidates [list $net $arrival $points [is_trunk_net $net]]
  }
  return $candidates
}

# One buffer a macro, beside its clock pin on the channel side
set branches {}
set index 0
dict for {name pins} $macro_clocks {
  set inst [$block findInst $name]
  lassign [lindex $pins 0] first_iterm root clock
  lassign [iterm_location $first_iterm] pin_x pin_y
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - round(2.5 * $microns)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $microns)}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  [$buffer findITerm Y] connect $net
  dict set branches $name [dict create buffer $buffer root $root clock $clock \
    x [expr {$x / double($microns)}] y [expr {$pin_y / double($microns)}] \
    pin [get_pins [[lindex $pins 0 0] getName]] tap "" delay {slow 25.0 fast 15.0}]
  incr index
}

# Tap choice, refined with the branch delays measured after each round. A
# distant tap costs 0.1 ps a micron, so that long branch wires are avoided.
set tap_distance_weight 0.1
set tap_distance_limit  120.0

# A net that fans out to sinks is a last resort, for the reason given at the
# leaf balance, and costs 15 ps.
set leaf_tap_penalty    15.0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  set targets {}
  dict for {name branch} $branches {
    set root [dict get $branch root]
    set clock [dict get $branch clock]
    if {![dict exists $candidates [$root getName]]} {
      dict set candidates [$root getName] [tap_candidates $root]
    }
    if {![dict exists $targets $clock]} {
      foreach scene $scenes {
        dict set targets $clock $scene [expr {[mean_register_arrival $clock $scene] - $macro_clock_offset}]
      }
    }
  }

  set changed 0
  dict for {name branch} $branches {
    set target [dict get $targets [dict get $branch clock]]
    set best ""
    set best_cost Inf
    foreach candidate [dict get $candidates [[dict get $branch root] getName]] {
      lassign $candidate net arrival points trunk
      # A pad net feeds one clock gate, whose registers a branch would delay
      if {[string match clknet_macro_* [$net getName]] || [string match clkpadnet_* [$net getName]]} {
        continue
      }
      set distance [expr {[nearest_distance $points [expr {[dict get $branch x] * $microns}] \
        [expr {[dict get $branch y] * $microns}]] / double($microns)}]
      if {$distance > $tap_distance_limit} {
        continue
      }
      set predicted [dict map {scene time} $arrival {expr {$time + [dict get $branch delay $scene]}}]
      set cost [expr {[offset_error $predicted $target] + $tap_distance_weight * $distance + ($trunk ? 0 : $leaf_tap_penalty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "no tree net within $tap_distance_limit um of the clock pin of $name"
    }
    lassign $best net distance
    dict set branches $name distance $distance
    if {[dict get $branch tap] ne $net} {
      set input [[dict get $branch buffer] findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      dict set branches $name tap $net
      set changed 1
    }
  }
  estimate_parasitics -placement

  set worst 0.0
  dict for {name branch} $branches {
    set arrival [scene_arrivals [dict get $branch pin]]
    set tap_arrival [scene_arrivals [get_pins [[net_driver [dict get $branch tap]] getName]]]
    dict set branches $name delay [dict map {scene time} $arrival {expr {$time - [dict get $tap_arrival $scene]}}]
    set worst [expr {max($worst, [offset_error $arrival [dict get $targets [dict get $branch clock]]])}]
  }
  puts [format "Macro clock round %d: worst weighted offset error %.1f ps" $round $worst]
  if {![info exists best_worst] || $worst < $best_worst} {
    set best_worst $worst
    set best_taps [dict map {name branch} $branches {dict get $branch tap}]
  }
  if {!$changed} {
    break
  }
}

# A round can leave the worst branch further off than an earlier one, since
# each round's taps load the nets that the next round measured, so the best
# round's taps are kept.
if {$worst > $best_worst} {
  dict for {name net} $best_taps {
    set input [[dict get $branches $name buffer] findITerm A]
    $input disconnect
    $input connect $net
    dict set branches $name tap $net
  }
  estimate_parasitics -placement
  puts [format "Macro clock taps of the best round kept: worst weighted offset error %.1f ps" $best_worst]
}

# The buffer size then trims what the tap left over. Every size is tried on
# all branches at once, since a swap leaves the nets to be estimated again.
# A size counts only if it keeps the macro clock pins within the slew
# budget at SS. In run F7 the trim chose BUFx2 to BUFx4 for the delay, and
# those macro pins saw 65 to 118 ps of routed slew at SS against 52 ps
# with BUFx5 and 43 ps with BUFx6f; the cull store's two clock pins on one
# BUFx5 saw 99 ps. In trial T14 a BUFx4 passed the budget on placement
# estimates, so the smallest size is BUFx6f.
set branch_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set branch_slew_budget 45.0

proc branch_pin_slew {branch} {
  set worst 0.0
  foreach iterm [[[[dict get $branch buffer] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [get_scenes slow] max 0 2])}]
    }
  }
  return $worst
}

proc trim_branch_buffers {targets} {
  global branches branch_buffers branch_slew_budget
  set size_errors {}
  foreach master_name $branch_buffers {
    set master [[ord::get_db] findMaster $master_name]
    dict for {name branch} $branches {
      [dict get $branch buffer] swapMaster $master
    }
    estimate_parasitics -placement
    dict for {name branch} $branches {
      if {[branch_pin_slew $branch] > $branch_slew_budget && $master_name ne [lindex $branch_buffers end]} {
        continue
      }
      set error [offset_error [scene_arrivals [dict get $branch pin]] [dict get $targets [dict get $branch clock]]]
      dict set size_errors $name $master_name $error
    }
  }
  dict for {name branch} $branches {
    set errors [dict get $size_errors $name]
    set best [lindex [lsort -real -stride 2 -index 1 $errors] 0]
    [dict get $branch buffer] swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
}
trim_branch_buffers $targets

# The gates are balanced once every branch hangs on the tree, since the
# branches load the nets that they tap.
# Registers of core_clk by the clock pin that a chain delays: the clock input
# of the buffer or gate that drives their net. The subtrees below the large
# gates spread by up to 90 ps among themselves, registers under no gate hung
# on the tree's upper nets beside its buffers came 120 ps before the mean,
# and leaves with four or five registers 50 ps before it, so every leaf is
# balanced and not only every gate.
set gate_groups {}
set leaf_groups {}
foreach pin [register_clock_pins [get_clocks core_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend leaf_groups [[$iterm getNet] getName] $pin
}

# Registers that share a net with tree buffers get a leaf buffer of their
# own, so that they can be delayed apart from the branches: one for each
# cluster of them within the leaf diameter, at the cluster's centre. In
# run F8 one BUFx4 served three such registers 89 um apart
# (u_cull.write_distance_q[12], u_launch.ready_q, u_stack.pop_entry_slot_q[15])
# and gave them 74.2 ps of slew at SS, the only clock pins over 60 ps.
set leaf_index 0
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_diameter 25.0
dict for {name pins} $leaf_groups {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[is_clock_gate $driver_inst]} {
    set input [$driver_inst findITerm CLK]
  } elseif {[is_buffer_inst $driver_inst]} {
    set input [$driver_inst findITerm A]
  } else {
    continue
  }
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == [llength $iterms]} {
    dict set gate_groups $input $pins
    continue
  }
  # Each register joins the first cluster whose first register lies
  # within the diameter, or starts a cluster of its own
  set seeds {}
  set clusters {}
  foreach iterm $iterms pin $pins {
    lassign [iterm_location $iterm] x y
    set home -1
    for {set i 0} {$i < [llength $seeds]} {incr i} {
      lassign [lindex $seeds $i] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_diameter * $microns} {
        set home $i
        break
      }
    }
    if {$home < 0} {
      set home [llength $seeds]
      lappend seeds [list $x $y]
    }
    dict lappend clusters $home [list $iterm $pin $x $y]
  }
  dict for {home members} $clusters {
    set xs [lmap member $members {lindex $member 2}]
    set ys [lmap member $members {lindex $member 3}]
    set buffer [odb::dbInst_create $block $leaf_master clkleaf_$leaf_index]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block clkleafnet_$leaf_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    dict set gate_groups [$buffer findITerm A] [lmap member $members {lindex $member 1}]
    incr leaf_index
  }
}
detailed_placement
estimate_parasitics -placement
puts "Leaf groups: [dict size $gate_groups], of which $leaf_index on new leaf buffers beside tree buffers"

# Gate means and the targets, which lie near the latest registers since a
# gate can only be delayed: {gate {scene mean ...}} and {scene target ...}
proc gate_means {} {
  global gate_groups scenes
  set means {}
  dict for {gate pins} $gate_groups {
    foreach scene $scenes {
      set times [lmap pin $pins {clock_pin_arrival $pin $scene}]
      dict set means $gate $scene [lindex [spread $times] 1]
    }
  }
  return $means
}

proc register_percentile {scene fraction} {
  set times {}
  foreach pin [register_clock_pins [get_clocks core_clk]] {
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  percentile $times $fraction
}

set pad_targets {}
foreach scene $scenes {
  dict set pad_targets $scene [register_percentile $scene $pad_percentile]
}

# A stage's delay by scene, refined from what each round measured. A group
# that a round left late by more than the threshold loses stages again. The
# threshold is at least 0.6 of a stage, since a stage of 18 ps against a
# threshold of 8 ps moved a thousand leaves back and forth between rounds.
set stage_delays {slow 18.0 fast 10.0}
set means [gate_means]
for {set round 1} {$round <= 5} {incr round} {
  set padded {}
  set trimmed 0
  set stage [dict get $stage_delays slow]
  set threshold [expr {max($pad_threshold, 0.6 * $stage)}]
  dict for {gate mean} $means {
    set offset [expr {[dict get $mean slow] - [dict get $pad_targets slow]}]
    if {$offset < -$threshold} {
      set stages [expr {min($pad_stage_limit, max(1, int(-$offset / $stage + 0.4)))}]
      pad_chain $gate $stages
      dict set padded $gate $stages
    } elseif {$offset > $threshold} {
      incr trimmed [unpad_chain $gate [expr {max(1, int($offset / $stage + 0.4))}]]
    }
  }
  # Legalizing can carry a new buffer tens of microns from its gate in the
  # dense slices, which doubles its delay, so each round is measured legal.
  detailed_placement
  estimate_parasitics -placement
  set after [gate_means]
  set delays {}
  dict for {gate stages} $padded {
    foreach scene $scenes {
      dict lappend delays $scene [expr {([dict get $after $gate $scene] - [dict get $means $gate $scene]) / $stages}]
    }
  }
  set offsets [lmap {gate mean} $after {expr {[dict get $mean slow] - [dict get $pad_targets slow]}}]
  lassign [spread $offsets] early mean late
  set means $after
  foreach scene $scenes {
    if {[dict exists $delays $scene]} {
      dict set stage_delays $scene [expr {max(3.0, [percentile [dict get $delays $scene] 0.5])}]
    }
  }
  puts [format "Gate balance round %d: %d groups padded, %d stages removed, a stage %.1f ps slow and %.1f ps fast, group offsets %.1f to %.1f ps" \
    $round [dict size $padded] $trimmed [dict get $stage_delays slow] [dict get $stage_delays fast] $early $late]
  if {![dict size $padded] && !$trimmed} {
    break
  }
}
puts [format "Gate balance target %.1f ps slow, %.1f ps fast" [dict get $pad_targets slow] [dict get $pad_targets fast]]

# Stages that every leaf below a gate carries are moved in front of the
# gate: its registers keep their arrival, and its clock comes that much
# later, which its enable's gating check gains. In trial T12 the intake
# entry gates' copies were clocked 164 ps before their registers, since the
# rounds delay the leaves below a gate and not the gate.
proc pad_count {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkpad_* [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}
set gate_points {}
dict for {point pins} $gate_groups {
  if {[is_clock_gate [$point getInst]]} {
    continue
  }
  set gate [gate_above [sta::sta_to_db_pin [lindex $pins 0]]]
  if {$gate ne ""} {
    dict lappend gate_points [$gate getName] $point
  }
}
set hoisted_gates 0
set hoisted_stages 0
dict for {name points} $gate_points {
  set gate [$block findInst $name]
  # Every register under the gate must sit behind one of these points
  set covered 0
  foreach point $points {
    incr covered [llength [dict get $gate_groups $point]]
  }
  lassign [gated_subtree $gate] buffers nets sinks
  if {$covered != [llength $sinks]} {
    continue
  }
  set stages [tcl::mathfunc::min {*}[lmap point $points {pad_count $point}]]
  if {$stages < 1} {
    continue
  }
  foreach point $points {
    unpad_chain $point $stages
  }
  pad_chain [$gate findITerm CLK] $stages
  incr hoisted_gates
  incr hoisted_stages $stages
}
detailed_placement
estimate_parasitics -placement
set offsets [lmap {gate mean} [gate_means] {expr {[dict get $mean slow] - [dict get $pad_targets slow]}}]
lassign [spread $offsets] early mean late
puts [format "Stages moved in front of gates: %d gates, %d stages; group offsets %.1f to %.1f ps" \
  $hoisted_gates $hoisted_stages $early $late]


# Branch targets: a fixed offset before the mean register arrival of each
# clock, taken again whenever the tree changed, since the branches load
# the tree nets that they tap and so move the registers below them too.
proc branch_targets {} {
  global branches scenes macro_clock_offset
  set targets {}
  dict for {name branch} $branches {
    set clock [dict get $branch clock]
    foreach scene $scenes {
      dict set targets $clock $scene [expr {[mean_register_arrival $clock $scene] - $macro_clock_offset}]
    }
  }
  return $targets
}

# Pad stages in front of a branch buffer
proc branch_pad_count {branch} {
  set count 0
  set driver [net_driver [[[dict get $branch buffer] findITerm A] getNet]]
  while {$driver ne "" && [string match clkpad_* [[$driver getInst] getName]]} {
    incr count
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $count
}

# Nearly every register sits under a gate, so the latest taps on the ungated
# tree are the gate inputs, 100 ps and more above the registers. A branch
# that its best tap leaves early gets a chain in front of its buffer, set
# in rounds that add or take away stages and are measured legal after each.
# In run F8 the chains were only ever added, on the stage delay measured at
# the gates (23.4 ps slow, 12.8 ps fast), while a stage in front of a
# branch buffer took 25 to 29 ps slow and 16 to 19 ps fast, and the
# register mean came up to 11 ps earlier as the chains took the branch
# buffers' load off the tree nets that they share with registers: four
# hit banks ended 0.7 to 12 ps before the mean against the 35 ps wanted,
# and 299 of their input pins took a hold buffer (trial T17). So each
# branch's stage delay is measured from its own change, the targets are
# taken again every round, and a round may remove stages as well.
set branch_stage_delays {}
proc pad_branches {max_rounds} {
  global branches stage_delays branch_stage_delays pad_stage_limit scenes
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set targets [branch_targets]
    set moves {}
    dict for {name branch} $branches {
      set arrival [scene_arrivals [dict get $branch pin]]
      set target [dict get $targets [dict get $branch clock]]
      set stage [expr {[dict exists $branch_stage_delays $name] ?
        [dict get $branch_stage_delays $name] : $stage_delays}]
      set count [branch_pad_count $branch]
      set best 0
      set best_error [offset_error $arrival $target]
      for {set delta [expr {-$count}]} {$delta <= $pad_stage_limit - $count} {incr delta} {
        set predicted [dict map {scene time} $arrival {expr {$time + $delta * [dict get $stage $scene]}}]
        set error [offset_error $predicted $target]
        if {$delta != 0 && $error < $best_error - 2.0} {
          set best $delta
          set best_error $error
        }
      }
      set input [[dict get $branch buffer] findITerm A]
      if {$best > 0} {
        pad_chain $input $best
      } elseif {$best < 0} {
        unpad_chain $input [expr {-$best}]
      }
      if {$best != 0} {
        dict set moves $name [list $best $arrival]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    # A branch's stage delay from what its own change did
    dict for {name move} $moves {
      lassign $move delta before
      set after [scene_arrivals [dict get $branches $name pin]]
      set stage [dict map {scene time} $after {
        expr {max(3.0, ($time - [dict get $before $scene]) / double($delta))}
      }]
      dict set branch_stage_delays $name $stage
    }
    set targets [branch_targets]
    set worst 0.0
    dict for {name branch} $branches {
      set worst [expr {max($worst, [offset_error [scene_arrivals [dict get $branch pin]] \
        [dict get $targets [dict get $branch clock]]])}]
    }
    puts [format "Macro clock padding round %d: %d branches changed, worst weighted offset error %.1f ps" \
      $round [dict size $moves] $worst]
    if {![dict size $moves]} {
      break
    }
  }
}

# Chains in rounds, then the sizes trimmed within a stage, then the chains
# again where the trim left a branch more than a stage off.
pad_branches 6
set targets [branch_targets]
trim_branch_buffers $targets
pad_branches 2
set targets [branch_targets]

detailed_placement
estimate_parasitics -placement

set lines [list [format "%-28s %-30s %8s %-20s %9s %9s" \
  macro tap "distance" buffer "slow" "fast"]]
dict for {name branch} $branches {
  set buffer [dict get $branch buffer]
  set row [format "%-28s %-30s %8.1f %-20s" [string map {\\ {}} $name] \
    [[dict get $branch tap] getName] [dict get $branch distance] [[$buffer getMaster] getName]]
  foreach scene $scenes {
    set mean [mean_register_arrival [dict get $branch clock] $scene]
    append row [format " %9.1f" [expr {[clock_pin_arrival [dict get $branch pin] $scene] - $mean}]]
  }
  lappend lines $row
}
set channel [open $report_dir/4_cts_macro_clock.rpt w]
puts $channel "Macro clock pin arrival against the mean register arrival (ps)"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port delays now refer to the mean register arrival of each clock
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_arrivals $report_dir/4_cts_clock_before_repair.rpt
report_scene_slack

# ----------------------------------------------------------------------------
# Timing repair on a trial global route
# ----------------------------------------------------------------------------

# Freed here, scan_en reaches 9,508 scan flops and takes some 460 buffers.
# Design rules are therefore repaired on the placement's estimates first:
# on a trial route every buffer costs a new route of a net of that size,
# and the repair had made no progress after 20 minutes (run R3).
repair_design
detailed_placement

# flow/global_route.tcl says why timing is repaired on a trial route. The
# tree's nets are routed with the rest, and the port delays follow the
# register arrivals on their routes. Each repair's cells are legalized and
# their nets routed again before the next.
trial_route $report_dir/4_cts_congestion.rpt 0
read_constraints
report_scene_slack

# Repair gives up after this many iterations, about an hour here. A setup
# miss that outlasts it goes back to synthesis.
repair_design
route_changes 4_cts repair_design
repair_timing -setup -max_iterations 400 -verbose
route_changes 4_cts repair_setup

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
set hold_margin 15
# The kit's delay cells (HB*) stand behind its *xp* dont-use list, which
# is there for congestion. One of them replaces two or three BUFx2 on a
# hold path, so they are freed for hold repair alone.
unset_dont_use [get_lib_cells */HB*]
# Hold and what follows it are repaired on placement estimates. On the
# trial route the hold repair stalled at one scan input 0.6 ps short of its
# margin, past 3,850 iterations with a bound of 2,000, and an incremental
# route after a repair on placement estimates stopped the session in the
# router's callback for a net new to it (run R3). The block is routed
# afresh for the reports.
estimate_parasitics -placement
read_constraints
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
estimate_parasitics -placement

# Legalizing the hold buffers stretches some nets past the slew limit
repair_design
detailed_placement
estimate_parasitics -placement

# Hold repair leaves a few scan inputs behind (RSZ-0064): a flop's output
# that feeds the next flop's scan input beside functional loads, under a
# skew of up to 100 ps between the two. Each such scan input gets its own
# chain of delay cells, which no functional path passes.
set scan_hold_cell  HB4xp67_ASAP7_75t_R
set scan_hold_delay 40.0
for {set round 1} {$round <= 3} {incr round} {
  set fixed 0
  set worst {}
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set name [get_full_name [get_property $path endpoint]]
      if {![string match */SI $name]} {
        continue
      }
      dict set worst $name [expr {min([dict exists $worst $name] ? [dict get $worst $name] : 0.0, [get_property $path slack])}]
    }
  }
  dict for {name slack} $worst {
    set stages [expr {max(1, int(ceil((-$slack + $hold_margin) / $scan_hold_delay)))}]
    pad_chain [sta::sta_to_db_pin [get_pins $name]] $stages $scan_hold_cell scanhold
    incr fixed
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Scan hold round $round: $fixed scan inputs given delay cells"
  if {!$fixed} {
    break
  }
}

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

grt::clear_route_guides
trial_route $report_dir/4_cts_congestion_final.rpt 0
read_constraints

report_clock_arrivals $report_dir/4_cts_clock.rpt

# Hold buffers in front of macro inputs, found by walking back from each
# macro input through the buffers that hold repair added
set hold_buffers {}
set held_pins 0
set deepest 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set depth 0
    set net [$iterm getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[dict exists $before_hold [$source getName]]} {
        break
      }
      dict set hold_buffers [$source getName] 1
      incr depth
      set net [[$source findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$depth} {
      incr held_pins
      set deepest [expr {max($deepest, $depth)}]
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_hold]}]
set lines [list \
  "hold margin                 $hold_margin ps" \
  "hold buffers added          $added" \
  "hold buffers at macro pins  [dict size $hold_buffers]" \
  "macro pins with a buffer    $held_pins" \
  "longest chain at a pin      $deepest"]
set channel [open $report_dir/4_cts_hold_buffers.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

report_scene_slack
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} \
  > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} \
  > $report_dir/4_cts_hold.rpt
report_design_area

end_trial_route
write_db $build_dir/4_cts.odb
