# ============================================================================
# finish.tcl  Fill, final netlist, parasitics and timing reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_db $build_dir/5_3_post_route.odb
read_timing_views
set_parasitic_estimates

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells carry M1 shapes that can come too
# close to the routed pin access. The placer takes each gap's filler from the
# flavour of its neighbours, so every flavour is offered.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------

# The router's patches are dropped by extraction, so every view is written
# before it.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Straps above M7 would need the extraction rules' sheet resistance, which
# the platform leaves at zero.
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $top_layer_rc $layer]} {
        set_layer_rc -layer $layer -resistance [dict get $top_layer_rc $layer]
        dict unset top_layer_rc $layer
      }
    }
  }
}

# The kit has one set of extraction rules, so the slow and the fast SPEF
# hold the same parasitics. Each corner reads its own file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# The port delays refer to a register chosen by its clock arrival, so the
# functional constraints are read on the extracted parasitics.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Functional mode as signed off, with scan_en held low
set fields {slew cap input_pins}
foreach {scene delay name} {slow max setup_slow fast min hold_fast fast max setup_fast slow min hold_slow} {
  report_checks -scenes $scene -path_delay $delay -group_path_count 5 \
    -format full_clock_expanded -fields $fields > $report_dir/6_final_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_final_electrical.rpt
report_scene_slack
report_clock_arrivals $report_dir/6_final_clock.rpt

# Scan shift holds scan_en high. Its hold checks do not depend on the clock
# period, and its port budgets start at zero as the functional ones do, so
# the functional constraints serve for them.
set_case_analysis 1 [get_ports scan_en]
foreach scene {fast slow} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields $fields > $report_dir/6_final_shift_hold_$scene.rpt
  report_checks -scenes $scene -path_delay min -format slack_only
}

report_design_area
report_cell_usage -file $report_dir/6_final_cells.rpt
