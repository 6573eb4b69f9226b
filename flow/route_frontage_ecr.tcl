# ============================================================================
# route_frontage_ecr.tcl : top global route, antennas and final views
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/route_lib.tcl
source [file dirname [info script]]/top_lib.tcl
source [file dirname [info script]]/spef_corner.tcl

set route_corners $top_corners
set step $::env(PNR_ROUTE_STEP)
set host_ports {host_data[*] host_valid host_frame host_irq}

# The east outputs are left out of repair with two corners loaded, as at
# the clock tree.
proc top_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_false_path -to [get_ports $::host_ports]
  test_input_references
  place_setup
}

# Slew, capacitance and setup are repaired on the global routes'
# parasitics, with scan_en and test_mode free. Those parasitics read about
# 0.6 of the extracted wire capacitance on long nets (a 1.3 mm flop output
# at 209 fF was 333 fF extracted and 373 fF in sign-off's slow extraction),
# so the margins on slew and capacitance are 45%. Hold repair here stopped
# three times in the incremental router with GRT-0183 (heap underflow) on a
# net that it had made, so hold keeps the clock tree stage's repair until
# the routed database's ECO. The repaired placement is only legalised here
# and routed afresh by the next stage.
proc top_repair {} {
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  repair_design -slew_margin 45 -cap_margin 45
  set_case_analysis 0 $static
  repair_timing -setup -setup_margin 0.05
  detailed_placement
  place_connect_supplies
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  top_load 7_host
  top_constraints

  partition_diodes
  detailed_placement
  place_connect_supplies

  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $level_dir/8_grt_congestion.rpt
  estimate_parasitics -global_routing
  puts "8_grt: before repair"
  report_wns -max -digits 3
  report_wns -min -digits 3
  report_worst_slack -min -digits 3

  top_repair
  check_placement -verbose
  write_db $level_dir/8_grt.odb
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The global routes' parasitics are written to SPEF, one file a corner, and
# read back over the placement model, so that hold repair sees the routed wires but makes no
# call to the incremental router.
if {$step eq "hold"} {
  top_load 8_grt
  top_constraints

  global_route -congestion_iterations 30
  estimate_parasitics -global_routing -spef_file $level_dir/9_hold.spef
  puts "9_hold: before repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  estimate_parasitics -placement
  foreach name $route_corners {
    read_spef -corner $name $level_dir/9_hold_$name.spef
  }
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 $static
  detailed_placement
  place_connect_supplies
  check_placement -verbose
  write_db $level_dir/9_hold.odb
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {$step eq "antenna"} {
  top_load 9_hold
  top_constraints

  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $level_dir/9_antenna_congestion.rpt
  estimate_parasitics -global_routing
  route_report 9_antenna

  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_antennas -report_file $level_dir/9_antenna.rpt
  check_placement -verbose
  place_connect_supplies

  estimate_parasitics -global_routing
  report_wns -max -digits 3
  report_worst_slack -min -digits 3
  write_db $level_dir/9_antenna.odb
}

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
if {$step eq "final"} {
  top_load 11_drt
  top_constraints

  write_db      $level_dir/final.odb
  write_def     $level_dir/final.def
  write_verilog $level_dir/final.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/final.spef
  foreach name $route_corners {
    spef_for_corner $level_dir/final.spef $name $level_dir/final_$name.spef
    read_spef -corner $name $level_dir/final_$name.spef
  }
  route_report final
}
