# ============================================================================
# host_frontage_ecr.tcl : east outputs against host_clk, fast corner alone
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/top_lib.tcl

# host_clk leaves on its own pad from the divider register, so the east
# outputs are timed against a clock that is itself data. Only with one
# corner loaded does its latency come out right, and hold binds at the fast
# corner, so this session repairs hold there alone. Setup keeps about 9 ns.
load_stage 7_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
place_setup
estimate_parasitics -placement

set host_outputs [get_ports {host_data[*] host_valid host_frame host_irq}]
set host_names [lmap port $host_outputs {get_full_name $port}]
report_checks -path_delay min -to $host_outputs -format full_clock_expanded -digits 3
report_checks -path_delay min -to $host_outputs -format end -group_path_count 12 -digits 3

host_output_buffers $host_names
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
host_output_delays $host_names 0.15
detailed_placement
place_connect_supplies

estimate_parasitics -placement
set report $level_dir/7_host.rpt
set host_outputs [get_ports {host_data[*] host_valid host_frame host_irq}]
report_checks -path_delay min -to $host_outputs -format end -group_path_count 12 -digits 3 > $report
report_checks -path_delay max -to $host_outputs -format end -group_path_count 12 -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
write_db $level_dir/7_host.odb
