# ============================================================================
# route_antenna.tcl : antenna repair on the global routes
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/route_lib.tcl

route_load 8_grt

# A margin of 30% on the ratios allows for the detailed router's longer
# wires; diodes are placed and their nets routed again by the command.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $level_dir/9_antenna.rpt
check_placement -verbose
place_connect_supplies

estimate_parasitics -global_routing
report_wns -max -digits 3
report_worst_slack -min -digits 3
write_db $level_dir/9_antenna.odb
