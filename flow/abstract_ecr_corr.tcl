# ============================================================================
# abstract_ecr_corr.tcl : partition abstract LEF and timing view
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
load_stage $::env(PNR_STAGE)

if {$::env(PNR_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/ecr_corr.lef
} else {
  read_constraints
  write_timing_model -library_name ecr_corr_$corner -cell_name ecr_corr \
    $level_dir/ecr_corr_$corner.lib
}
