# ============================================================================
# route_global.tcl : global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/route_lib.tcl

route_load 7_cts

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer, so the top sees one cell's pin
# and the flops behind the inputs get a little hold delay. scan_en and
# test_mode are freed, since buffer_ports skips inputs under case analysis.
set static [get_ports {scan_en test_mode}]
unset_case_analysis $static
buffer_ports -inputs -outputs
set_case_analysis 0 $static
detailed_placement
place_connect_supplies

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Tracks at 0.48 and 0.42 um on Metal1 to Metal5 come from the floorplan,
# and the layer adjustments from place_setup.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $level_dir/8_grt_congestion.rpt

estimate_parasitics -global_routing
puts "8_grt: before repair"
report_wns -max -digits 3
report_wns -min -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

route_repair
check_placement -verbose

estimate_parasitics -global_routing
route_report 8_grt
write_db $level_dir/8_grt.odb
