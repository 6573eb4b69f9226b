# ============================================================================
# route_detail.tcl : detailed route on Metal1 to Metal5
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl

load_stage 10_fill

# Wires run on Metal2 to Metal5 and reach pins on Metal1. The thread count
# is pinned by the make rule, so each run routes alike.
set_routing_layers -signal Metal2-Metal5
set route_options [list -output_drc $level_dir/11_drt_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas after routing
# ----------------------------------------------------------------------------

# The router can lengthen a net past the rule that passed on its global
# route. Fill is taken out around each round so that the diodes find room,
# and the changed nets are routed again.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round 1
while {[check_antennas] > 0 && $round <= 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  place_connect_supplies
  check_placement -verbose
  detailed_route {*}$route_options
  incr round
}

check_antennas -report_file $level_dir/11_drt_antenna.rpt
write_db $level_dir/11_drt.odb
