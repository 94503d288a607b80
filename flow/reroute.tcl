# ============================================================================
# reroute.tcl  Marking changed nets for the incremental global router
# ============================================================================

# Sourced by post_route.tcl and eco.tcl between
# 'global_route -start_incremental' and '-end_incremental'.
#
# The incremental router routes the nets that change while it is started.
# A net with wires is marked by taking one pin off and on again. A net
# without wires that existed before the router was started, such as each
# net that a repair or a patch created, gets no guides that way: on F3's
# routed database a buffer's new output net, created before the start and
# marked so, came out with no guides, while the same net created after the
# start got them (a test on 5_route.odb). The detailed router then left such
# nets unrouted without a violation, which gave F3's 49 open nets, one on
# each cell that the post-route repair added. A net without wires is
# therefore made again while the router is started: a new net takes over
# its pins and its name, type and rules.
proc renew_net {block net} {
  set name [$net getName]
  set fresh [odb::dbNet_create $block "${name}__renewed"]
  $fresh setSigType [$net getSigType]
  if {[$net isDoNotTouch]} {
    $fresh setDoNotTouch 1
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  return $fresh
}

# Marks each net named for the router and returns how many were made again.
proc mark_nets_for_reroute {block names} {
  set renewed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      renew_net $block $net
      incr renewed
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $renewed
}

# After '-end_incremental': every net named with two pins or more must have
# guides, or the detailed router would leave it open without a violation.
proc check_reroute_guides {block names} {
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] changed nets have no global route guides: [lrange $missing 0 19]"
  }
  puts "Global route guides: all [llength $names] changed nets have them"
}

# In F3 the incremental router stopped three times on scan flops' SE pins
# (DRT-1231, u_status.g_slot[186].count_q[1], g_slot[111].overflow_q and
# g_slot[74].count_q[2]), each on a scan enable net that no repair had
# touched, and each time a router run later in the pass; the clamp ECO's
# router stopped so on u_insert.compare_record_q[4]. Every net that reaches
# an SE pin therefore loses its wires and is routed afresh on its stored
# guides, about 450 nets of some 27 pins, so that the router takes new
# access points for all of them. Returns the nets' names.
proc clear_scan_enable_wires {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict keys $names
}

# The tree builder gives its clock nets a non-default rule of double width
# and spacing (CTS_NDR_*, 36 nm spacing on M1 against the kit's 18 nm). The
# detailed router honours it when it routes the block, but a later router
# session that starts from the routed wires reads the rule's M1 spacing at
# the register clock pins' access shapes as violations: in F5, and again on
# its rerun, 5,181 M1 spacing violations on the 505 clock nets that carry
# the rule from the first pass on, which the router's passes did not lower,
# while every other class fell. The incremental router therefore runs with
# the rules taken off the clock nets that keep their wires, so that it
# checks those wires against the kit's own spacing and leaves them as they
# are; the rules are put back before the database is written. Returns a
# list of nets and rules for restore_clock_rules.
proc lift_clock_rules {block} {
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
  puts "Non-default rules taken off for the router: [llength $lifted] routed nets"
  return $lifted
}

proc restore_clock_rules {lifted} {
  foreach pair $lifted {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  puts "Non-default rules put back: [llength $lifted] nets"
}
