# ============================================================================
# route_detail.tcl : detailed route on Metal1 to Metal5
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl

load_stage 10_fill

# Wires run on Metal2 to Metal5 and reach pins on Metal1. The thread count
# is pinned by the make rule, so each run routes alike.
set_routing_layers -signal Metal2-Metal5
detailed_route -output_drc $level_dir/11_drt_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $level_dir/11_drt_antenna.rpt
write_db $level_dir/11_drt.odb
