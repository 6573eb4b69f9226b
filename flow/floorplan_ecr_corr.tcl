# ============================================================================
# floorplan_ecr_corr.tcl : correlator partition outline, rows and pins
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
read_views 1
read_verilog $level_dir/synth.v
link_design ecr_corr

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# In the top floorplan the partition stands in the centre region beside 150
# um of rows (and two halos) in front of the map column. The top's core side
# fixes that region, so the width follows from it; the height is the frozen
# outline's. The clock gates of release 1.3 took the cells to 55.3% of it, and
# a netlist more than three points over the planned utilisation stops here.
lassign $plan_corr_outline frozen_width height
set area [netlist_area ecr_corr]
if {$area / ($frozen_width * $height) > $plan_corr_utilisation + 0.03} {
  error [format "ecr_corr: cell area %.0f um2 fills %.1f%% of the frozen %.2f x %.2f um" \
    $area [expr {100.0 * $area / ($frozen_width * $height)}] $frozen_width $height]
}
lassign [plan_core_side [expr {$frozen_width * $height}]] side
set sram_short [expr {[[[ord::get_db] findMaster $sram] getHeight] / double($dbu)}]
set taken [expr {$plan_west_strip + 5 * $sram_short + 3 * $plan_back_gap + $plan_channel \
                 + $plan_east_strip + $plan_pin_rows + 2 * $plan_halo}]
set width [expr {floor(($side - $taken) / 0.48) * 0.48}]

if {abs($width - $frozen_width) > 0.005} {
  error [format "ecr_corr: the centre region gives a width of %.2f um, not the frozen %.2f um" $width $frozen_width]
}

set row_height 3.78
set margin_x   4.80
set margin_y   7.56
puts [format "ecr_corr: cell area %.0f um2, outline %.2f x %.2f um, utilisation %.1f%%" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site CoreSite

# Signal layers only, on the cells' own pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# In the top floorplan the partition stands against the back of the third
# SRAM column from the south core edge. Its west edge faces rows only above
# that column's south macro, its east edge the rows in front of the map
# column over its whole height. The sample stream comes from the resampler
# in the channel: it enters on the west edge when the outline rises far
# enough above the macro, else on the north edge's west end, next to the
# corridor. The results leave on the east edge toward the magnitude unit, at
# the north end. Clock, reset and test pins sit in the middle of the north
# edge, and each chain's scan pins over the half of the outline it covers.
set macro_top  [expr {[[[ord::get_db] findMaster $sram] getWidth] / double($dbu) + 20.0}]
set port_pitch 5.04

proc bus_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge centre layer} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $::port_pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $first] }
      east  { set location [list $::width $first] }
      north { set location [list $first $::height] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size {0.6 0.6} -force_to_die_boundary
    set first [expr {$first + $::port_pitch}]
  }
}

set stream_pins  [concat smp_valid smp_first [bus_bits smp_data*]]
set result_pins  [concat res_valid [bus_bits res_data*]]
set control_pins {clk rst_n scan_en test_mode}
set stream_span  [expr {[llength $stream_pins] * $port_pitch}]
set result_span  [expr {[llength $result_pins] * $port_pitch}]

if {$height - $macro_top >= $stream_span + 20.0} {
  place_edge_pins $stream_pins west [expr {($macro_top + $height) / 2.0}] Metal3
} else {
  place_edge_pins $stream_pins north [expr {$stream_span / 2.0 + 10.0}] Metal2
}
place_edge_pins $result_pins east \
  [expr {min(($macro_top + $height) / 2.0, $height - 20.0 - $result_span / 2.0)}] Metal3
place_edge_pins $control_pins north [expr {$width / 2.0}] Metal2
foreach chain {0 1} {
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north \
    [expr {(2 * $chain + 1.4) * $width / 4.0}] Metal2
}

write_db $level_dir/1_floorplan.odb
