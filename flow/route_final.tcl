# ============================================================================
# route_final.tcl : final database, DEF, netlist and parasitics
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/route_lib.tcl

route_load 11_drt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach name $route_corners {
  read_spef -corner $name $level_dir/final.spef
}
route_report final
