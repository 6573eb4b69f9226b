# ============================================================================
# cts_frontage_ecr.tcl : top clock trees and repair at two corners
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/top_lib.tcl

top_load 6_place
read_constraints
place_setup

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaf clusters hold at most 8 sinks, within 80 um, for the kit's fanout
# limit. Trunk buffers stand 300 um apart: at 100 um the tree across the 2 mm
# core was 17 buffers deep, with 3.9 ns of insertion at the slow corner.
# Left to choose, the builder made every buffer an sg13g2_buf_16 and hung
# dummy loads on the leaves, 30 mW at the workload; leaves of sg13g2_buf_4
# and a tree of sg13g2_buf_8 take 9 mW.

# The placement blockages between the SRAM columns span the core, and a tree
# that avoided them ran leaf nets up to 1.4 mm around them (1.1 ns of skew at
# the slow corner). Wires cross them, so the tree ignores obstructions and
# legalisation moves any buffer out of a macro.
sram_clocks_detach
partition_clock_detach
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 300 -no_obstruction_aware -dont_use_dummy_load -repair_clock_nets
clock_fanout_split
detailed_placement

# The SRAM and partition clocks are timed on the legal tree. Each SRAM
# leads its read registers by 5% of their arrival here: with no lead, three
# SRAMs that led by 4 to 32 ps here were up to 85 ps behind on the
# extracted layout, about 4% of the registers' arrival at the slow corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sram_clocks_attach 0.05
partition_clock_branch
port_register_leaves core_clk 0.2
detailed_placement
place_connect_supplies

# With two corners loaded, host_clk's latency mixes them, so repair would
# chase hold misses on the east outputs that are not there. They are left
# out here and balanced in a session with the fast corner alone.
set host_outputs [get_ports {host_data[*] host_valid host_frame host_irq}]
set_false_path -to $host_outputs
test_input_references
estimate_parasitics -placement

pad_input_buffers
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# and the core clock through the SPI clock mux get their hold buffers too,
# the SPI inputs against clk among them (test_input_references).
repair_timing -setup -setup_margin 0.05
set static [get_ports {scan_en test_mode}]
unset_case_analysis $static
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 $static

detailed_placement
optimize_mirroring
check_placement -verbose
place_connect_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $level_dir/7_cts.rpt
set channel [open $report w]
puts $channel "level $level, stage cts, corners $top_corners"
close $channel
report_design_area >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

# Clock arrival at the partition and the SRAMs, against the tree's spread
report_wns
set channel [open $report a]
foreach pin [get_pins {u_core.u_corr/clk u_core.u_*.u_macro/A_CLK}] {
  puts $channel [format "arrival %-32s max %6.3f  min %6.3f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel
foreach name $top_corners {
  report_clock_latency -scenes $name -include_internal_latency -digits 3 >> $report
}

foreach name $top_corners {
  puts "cts: corner $name"
  report_checks -path_delay max -scenes $name -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $name -format end -group_path_count 5 -digits 3
}
report_wns -max -digits 3
report_wns -min -digits 3
report_tns -digits 3
report_wns -max -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach name $top_corners {
  set channel [open $report a]
  puts $channel "corner $name"
  close $channel
  report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
}
write_db $level_dir/7_cts.odb
