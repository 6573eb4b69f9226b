# ============================================================================
# cts_ecr_corr.tcl : partition clock tree and repair at two corners
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl

# ----------------------------------------------------------------------------
# Views, slow and fast
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The partition holds no SRAM, so the standard cells are all.
set corners {slow fast}
define_corners {*}$corners
foreach name $corners {
  set library [lindex [dict get $lib_names $name] 0]
  read_liberty -corner $name $kit/sg13g2_stdcell/lib/$library.lib
}
read_db $level_dir/6_place.odb
source $platform/setRC.tcl
read_constraints
place_setup

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks, and the root is buffered every 100 um. Left to choose, the
# builder made every buffer an sg13g2_buf_16 with dummy loads on the leaves,
# 4.9 mW at the workload; leaves of sg13g2_buf_4 and a tree of sg13g2_buf_8
# take 2.3 mW.
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -dont_use_dummy_load -repair_clock_nets

# The top reads the clock pin as one lumped load. Straight from the tree,
# the pin carried 0.09 pF of wire to the first tree buffers 200 to 400 um
# away, and the top's sign-off through the view read the outputs up to
# 21 ps later than flat timing. A buffer beside the pin leaves only its own
# input there, and the wire behind it inside the view's arcs.
set block      [ord::get_db_block]
set clock_pin  [[$block findBTerm clk] getBBox]
set clock_x    [expr {[$clock_pin xCenter] / double([$block getDefUnits])}]
set clock_y    [expr {[$clock_pin yMin] / double([$block getDefUnits]) - 3.0}]
set clock_net  [[[$block findBTerm clk] getNet] getName]
set tree_roots [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $tree_roots -location [list $clock_x $clock_y] \
  -buffer_name clock_input -net_name clock_input_net
puts [format "clock input: sg13g2_buf_16 at %.1f %.1f um before %d tree buffers" \
  $clock_x $clock_y [llength $tree_roots]]

detailed_placement
place_connect_supplies

# The SDC reads the tree's latencies for its port budgets once the tree is
# built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first. Hold is repaired with scan_en and test_mode free, so the
# shift paths from each flop's Q to the next one's SCD get their hold
# buffers as well.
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
puts $channel "level $level, stage cts, corners $corners"
close $channel
report_design_area >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
foreach name $corners {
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
foreach name $corners {
  set channel [open $report a]
  puts $channel "corner $name"
  close $channel
  report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
}
write_db $level_dir/7_cts.odb
