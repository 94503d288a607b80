# ============================================================================
# views.tcl  Hand-off views: timing models, abstract and constraints
# ============================================================================

source flow/settings.tcl

# VIEW names one view for this session: ss, tt or ff for the timing model of
# that corner, func or shift for the constraints of that mode, or abstract
# for the LEF. A model is written in a session that holds its corner alone,
# since with several loaded the fast model takes the slow clock-to-output
# delays.
set view $::env(VIEW)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The flow times the slow and fast corners only, so the typical list is
# built here.
set typical_files {}
foreach vt $vt_flavours {
  set flavour ${vt}VT
  lappend typical_files \
    $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $macro_cells {
  lappend typical_files $lib_dir/$macro.lib
}

set view_corners [dict create \
  ss [dict get $liberty_files slow] \
  tt $typical_files \
  ff [dict get $liberty_files fast]]

# Each corner reads its own hand-off SPEF. The parasitics come before the
# constraints, since the port delays refer to a register chosen by its clock
# arrival.
proc read_corners {corners} {
  global view_corners build_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [dict get $view_corners $corner] {
      read_liberty -corner $corner $file
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/mhc_$corner.spef
  }
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

if {[dict exists $view_corners $view]} {

  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------

  read_corners $view

  # The port drivers of the constraints would be counted into every arc of
  # the model, and again by the cells that drive the block at the top, so
  # set_driving_cell is left out while the constraints are read.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  set_propagated_clock [all_clocks]

  # The model carries the block's own clock latency; the source latency
  # belongs to the top.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name mhc_$view $build_dir/mhc_$view.lib

} elseif {$view in {func shift}} {

  # --------------------------------------------------------------------------
  # Constraints of one mode
  # --------------------------------------------------------------------------

  # The committed constraints source common.sdc and the sign-off command's
  # sdc.tcl, which picks each port delay's reference register from the clock
  # arrivals. An integrator has neither, so each mode is written by write_sdc
  # with the chosen registers named. With all three corners loaded, the
  # register chosen is the one nearest the mean arrival at each of them.
  read_corners [dict keys $view_corners]
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $build_dir/mhc_$view.sdc.body

  # write_sdc gives values in the constraints' units without saying so.
  set output [open $build_dir/mhc_$view.sdc w]
  puts $output "set_units -time ps -capacitance fF"
  set input [open $build_dir/mhc_$view.sdc.body]
  fcopy $input $output
  close $input
  close $output
  file delete $build_dir/mhc_$view.sdc.body

} elseif {$view eq "abstract"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------

  write_abstract_lef -bloat_occupied_layers $build_dir/mhc.lef

  # The bloated layers cover the whole die, keep-out included, and the
  # writer drops the block's own obstructions. The keep-out is added again
  # as its own rectangles on M1 to M3, so that the abstract states the
  # region that the top must leave free on those layers.
  set keepout_layers {M1 M2 M3}
  set keepout_lines {}
  foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $keepout_layers} {
      continue
    }
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [$block dbuToMicrons $value]
    }]
    lappend keepout_lines "    LAYER $layer ;" "     RECT  [join $corners { }] ;"
    set keepout_layers [lsearch -all -inline -not -exact $keepout_layers $layer]
  }
  if {[llength $keepout_layers]} {
    error "the database holds no keep-out obstruction on $keepout_layers"
  }

  set stream [open $build_dir/mhc.lef]
  set lef [read $stream]
  close $stream
  set obs_end "\n  END\nEND [$block getName]\n"
  set position [string last $obs_end $lef]
  if {$position < 0 || [string first "\n  OBS\n" $lef] < 0} {
    error "mhc.lef has no obstruction section to take the keep-out"
  }
  set lef [string replace $lef $position $position "\n[join $keepout_lines \n]\n"]
  set stream [open $build_dir/mhc.lef w]
  puts -nonewline $stream $lef
  close $stream

} else {
  error "VIEW is $view, and must be one of [dict keys $view_corners] func shift abstract"
}
