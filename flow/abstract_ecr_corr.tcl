# ============================================================================
# abstract_ecr_corr.tcl : partition abstract LEF and timing view
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
set stage $::env(PNR_STAGE)
load_stage $stage

if {$::env(PNR_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/ecr_corr.lef
  exit
}

# write_timing_model counts the clock port's driving cell into every arc,
# which would make the top read hold from the view about 25 ps better than
# it is. The view is written from a copy of the SDC that drives the other
# inputs only.
set channel [open $::env(PNR_SDC)]
set text [read $channel]
close $channel
if {[regsub -all {(set_driving_cell[^\n]*\[all_inputs)\]} $text {\1 -no_clocks]} text] != 1} {
  error "$::env(PNR_SDC): no single set_driving_cell on all inputs"
}
set view_sdc $level_dir/ecr_corr_view_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# The routed database has its tree and extracted wires
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $level_dir/final.spef
} else {
  read_sdc $view_sdc
}
write_timing_model -library_name ecr_corr_$corner -cell_name ecr_corr \
  $level_dir/ecr_corr_$corner.lib
