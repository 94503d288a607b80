# ============================================================================
# settings.tcl  Kit views, corners and parasitics for every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
set ranks        $::env(RANKS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

# Synthesis maps to LVT, the RTL instantiates RVT cells and timing repair
# may take SLVT. The first flavour gives the taps.
set vt_flavours  {L R SL}
set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]

set hit_bank     fakeram_256x128
set stack_bank   fakeram_256x64
set cull_store   fakeregfile_128x64
set macro_cells  [list $hit_bank $stack_bank $cull_store]

# DFFHQx4 has no scan twin, and the kit bars the xp cells to ease congestion.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  SDFL*
  ICG*
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_cells {
  lappend macro_lefs $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# The macros ship one typical view, read into both corners.
set corner_process {slow SS fast FF}
set liberty_files {}
dict for {corner process} $corner_process {
  set files {}
  foreach vt $vt_flavours {
    set flavour ${vt}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    lappend files $lib_dir/$macro.lib
  }
  dict set liberty_files $corner $files
}

proc read_timing_views {} {
  global liberty_files
  define_corners {*}[dict keys $liberty_files]
  dict for {corner files} $liberty_files {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
set pin_layer_horizontal    M4
set pin_layer_vertical      M5

# Signal wires are estimated above the kit's figures. On F5's routed block
# (correlation K4) the 150 worst paths extracted 27 ps slower on average
# than their global routes predicted and 36 ps slower than placement did,
# and the failing ones 60 and 93 ps slower: long nets that run side by
# side on M6 and M7 carry coupling that a layer figure averages away, and
# routes run longer than Steiner trees. Scaled as below, the global routes
# came within 30 ps on 134 of the 150 paths and within 11 ps of the worst.
set wire_capacitance_factor      1.15
set placement_resistance_factor  1.10
set placement_capacitance_factor 1.15

# The kit's signal figures, read from its RC script and scaled
proc set_signal_estimates {} {
  global platform_dir min_routing_layer max_routing_layer
  global wire_capacitance_factor placement_resistance_factor placement_capacitance_factor
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel

  set layers {}
  for {set level 2} {$level <= 7} {incr level} {
    lappend layers M$level
  }
  set scaled 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line - layer resistance capacitance] &&
        $layer in $layers} {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $wire_capacitance_factor}]
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line - resistance capacitance]} {
      set_wire_rc -signal \
        -resistance [expr {$resistance * $placement_resistance_factor}] \
        -capacitance [expr {$capacitance * $placement_capacitance_factor}]
      incr scaled
    }
  }
  if {$scaled != [llength $layers] + 1} {
    error "signal estimates: $scaled of [expr {[llength $layers] + 1}] kit figures found in setRC.tcl"
  }
}

# Clock wires are estimated on M5, where the tree will run, and not at the
# kit's 51 ohm/um default, which overstates insertion delay. They take the
# layer's figure before the signal figures are scaled.
proc set_parasitic_estimates {{clock_layer M5}} {
  global platform_dir min_routing_layer max_routing_layer min_clock_routing_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  set_signal_estimates
  set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
}
