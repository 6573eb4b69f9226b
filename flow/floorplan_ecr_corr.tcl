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

# Flops are counted at their scan twins' area, since scan replacement follows.
proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbp|dfrbpq)_(\d)$} $name -> kind drive]} {
      set master [[ord::get_db] findMaster sg13g2_s${kind}_$drive]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
  }
  return $area
}

if {[info exists ::env(PNR_CELL_AREA)]} {
  set area $::env(PNR_CELL_AREA)
} else {
  set area [cell_area]
}

# The width leaves 150 um of rows between the partition and the map column
# in the top floorplan, so only the height follows the cell area.
set utilisation 0.55
set row_height  3.78
set width       520.32
set margin_x    4.80
set margin_y    7.56
set height [expr {ceil($area / $utilisation / $width / $row_height) * $row_height}]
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
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# In the top floorplan the partition stands against the back of the third
# SRAM column from the south core edge. Its west and east edges face rows
# only above that column's south macro, so the sample stream enters on the
# west edge (from the resampler in the channel) and the results leave on the
# east edge (to the magnitude unit in front of the map column), both in the
# stretch above the macro. Clock, reset and scan pins sit on the north edge.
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

set stream_pins [concat smp_valid smp_first [bus_bits smp_data*]]
set result_pins [concat res_valid [bus_bits res_data*]]
set control_pins {clk rst_n scan_en test_mode scan_in scan_out}
set side_centre [expr {($macro_top + $height) / 2.0}]

place_edge_pins $stream_pins  west  $side_centre Metal3
place_edge_pins $result_pins  east  $side_centre Metal3
place_edge_pins $control_pins north [expr {$width / 2.0}] Metal2

write_db $level_dir/1_floorplan.odb
