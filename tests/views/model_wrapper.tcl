# ============================================================================
# model_wrapper.tcl : output arrivals of the timing model in a wrapper
# ============================================================================

source [file dirname [info script]]/model_arrivals.tcl

read_liberty $::env(MODEL_LIBERTY)
read_verilog $::env(MODEL_WRAPPER)
link_design frontage_ecr_wrapper
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

report_output_arrivals $::env(MODEL_LOADS)
