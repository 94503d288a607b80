# ============================================================================
# extract.tcl  Parasitics of a routed database, in a session of its own
# ============================================================================

# Extraction drops the router's patches from the wires in memory, so a
# session that goes on to write the database extracts in a child session of
# this script: EXTRACT_DB names the database, EXTRACT_SPEF the file written.

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]

# As in finish.tcl: the straps above M7 take the extraction rules' sheet
# resistance, which the platform leaves at zero.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
