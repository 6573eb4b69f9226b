# ============================================================================
# place_lib.tcl : placement settings and reports shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clock gates and the hold cells are placed by hand or left to the clock
# tree and hold repair; pads never buffer.
proc place_setup {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Cells that placement and repair add come without supply connections
proc place_connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair skips nets under case analysis, and scan_en and test_mode reach
# every scan flop and clock gate, so both are freed while it runs.
proc place_repair {} {
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $static

  # Spread logic leaves minimum-size gates driving long wires; sizing and
  # buffering on the worst paths recovers them before the clock tree.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05
}

# Legalisation spreads the registers that were moved onto one SRAM pin
# edge and lengthens the wires into them, so setup is repaired once more on
# the legal placement and the few new cells legalised. The margin of 0.3 ns
# covers what global route adds to the long wires into the map port
# registers (0.2 ns, where 0.05 left them 0.15 ns short).
proc place_recover {} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3
  detailed_placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst paths, slack totals and area, to the log and to a report file
proc place_report {file} {
  set channel [open $file w]
  puts $channel "level $::level, stage $::env(PNR_PLACE_STEP), corner $::corner"
  close $channel
  report_design_area
  report_wns
  report_tns
  report_worst_slack -max
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3
  report_design_area                        >> $file
  report_wns -digits 3                      >> $file
  report_tns -digits 3                      >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $file
}
