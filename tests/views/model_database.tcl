# ============================================================================
# model_database.tcl : output arrivals of the routed top database
# ============================================================================

source [file dirname [info script]]/../../flow/pnr_libs.tcl
source [file dirname [info script]]/model_arrivals.tcl

read_views 0
read_db $::env(MODEL_DATABASE)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

report_output_arrivals $::env(MODEL_LOADS)
