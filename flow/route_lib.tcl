# ============================================================================
# route_lib.tcl : corners, repair and reports of the routing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, in one
# session, on the built tree. The partition holds no SRAM, so the standard
# cells are all.
set route_corners {slow fast}

proc route_load {stage} {
  define_corners {*}$::route_corners
  foreach name $::route_corners {
    set library [lindex [dict get $::lib_names $name] 0]
    read_liberty -corner $name $::kit/sg13g2_stdcell/lib/$library.lib
  }
  read_db $::level_dir/$stage.odb
  source $::platform/setRC.tcl
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  place_setup
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Each round of repair is legalised and its changed nets routed again.
proc route_legalise {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Slew, capacitance and fanout, then setup, with scan_en and test_mode free
# for design repair and hold, as at the clock tree.
proc route_repair {} {
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $static
  route_legalise

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05

  # Shift mode lets the inputs change right at the mean clock arrival, 0.1 ns
  # earlier than the functional SDC allows, so hold is repaired against that.
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [all_inputs -no_clocks]
  unset_case_analysis $static
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 $static
  route_legalise
  place_connect_supplies
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst paths of each corner, slack totals, limits and area
proc route_report {stage} {
  set report $::level_dir/$stage.rpt
  set channel [open $report w]
  puts $channel "level $::level, stage $stage, corners $::route_corners"
  close $channel
  report_design_area
  report_design_area >> $report
  foreach name $::route_corners {
    puts "$stage: corner $name"
    report_checks -path_delay max -scenes $name -format end -group_path_count 5 -digits 3
    report_checks -path_delay min -scenes $name -format end -group_path_count 5 -digits 3
  }
  report_wns -max -digits 3
  report_wns -min -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_wns -max -digits 3 >> $report
  report_wns -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach name $::route_corners {
    set channel [open $report a]
    puts $channel "corner $name"
    close $channel
    report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 >> $report
  }
}
