# ============================================================================
# reroute_probe.tcl  Probe of the incremental rerouting's guide check
# ============================================================================
#
# Usage (on any routed database of the flow):
#   BUILD_DIR=build/probe RANKS=8 REROUTE_DATABASE=build/mhc/5_route.odb \
#     openroad -no_init -no_splash -threads 2 -exit scripts/reroute_probe.tcl
#
# It buffers the load of one routed two-pin net 20 um away, as a repair
# would, before the incremental global router starts, and marks the nets by
# taking one pin off and on: check_reroute_guides (flow/reroute.tcl) must
# fail on the new net. It then buffers a second net the same way and marks
# all of them with mark_nets_for_reroute: the check must pass. The probe
# exits with an error when either outcome differs. Nothing is written.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] .. flow reroute.tcl]

read_db $::env(REROUTE_DATABASE)
read_timing_views
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set picks {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
      [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  lappend picks $net
  if {[llength $picks] == 2} {
    break
  }
}

# Returns the names of the old and the new net
proc buffer_load {net name} {
  global block buffer_master microns
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [[$load getInst] getOrigin] x y
  $buffer setOrigin [expr {$x + 20 * $microns}] $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $new_net
  [$buffer findITerm Y] connect $new_net
  [$buffer findITerm A] connect $net
  list [$net getName] ${name}_net
}

set first [buffer_load [lindex $picks 0] probe_buffer_a]
detailed_placement
global_route -start_incremental
foreach name $first {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
if {![catch {check_reroute_guides $block $first} message]} {
  error "probe: the check passed on nets marked by one pin off and on"
}
puts "probe, old marking: check failed as it must: $message"

set second [buffer_load [lindex $picks 1] probe_buffer_b]
detailed_placement
global_route -start_incremental
puts "probe: nets made again: [mark_nets_for_reroute $block [concat $first $second]]"
global_route -end_incremental
check_reroute_guides $block [concat $first $second]
puts "probe, new marking: check passed"
