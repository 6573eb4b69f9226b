# ============================================================================
# pdn_frontage_ecr.tcl : core ring, top straps and SRAM and partition grids
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
load_stage 2_scan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap directions
# ----------------------------------------------------------------------------

# The SRAMs stand upright, so their Metal4 supply pins run east-west. The
# Metal5 straps that cross them run north-south, TopMetal1 east-west and
# TopMetal2 north-south, each against the layer's preferred direction. The
# grid builder follows the preferred direction, so it is turned for the
# build and restored before the database is written.
set turned {Metal5 VERTICAL TopMetal1 HORIZONTAL TopMetal2 VERTICAL}
set restore {}
foreach {name direction} $turned {
  set layer [$tech findLayer $name]
  lappend restore $layer [$layer getDirection]
  $layer setDirection $direction
}

# ----------------------------------------------------------------------------
# Partition supply pins
# ----------------------------------------------------------------------------

# The partition's TopMetal1 pins run north-south. Each top TopMetal2 strap
# lies exactly over one of them, so the straps take the pins' width, spacing
# and pitch, and their offset from the first VDD pin, centre to centre.
set corr ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecr_corr"} { set corr $inst }
}
set pin_x {}
foreach mpin [[[$corr getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend pin_x [list [$box xMin] [$box xMax]]
    }
  }
}
set pin_x [lsort -unique -integer -index 0 $pin_x]
lassign [lindex $pin_x 0] first_min first_max
lassign [lindex $pin_x 1] second_min
set strap_width [expr {($first_max - $first_min) / double($dbu)}]
set strap_pitch [expr {($second_min - $first_min) / double($dbu)}]
set strap_spacing 5.0
set core_x [[$block getCoreArea] xMin]
set corr_x [lindex [$corr getLocation] 0]
set strap_offset [expr {fmod(($corr_x + ($first_min + $first_max) / 2.0 - $core_x) / double($dbu), $strap_pitch)}]
puts [format "frontage_ecr: TopMetal2 straps %.2f um wide, pitch %.2f um, offset %.3f um" \
  $strap_width $strap_pitch $strap_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring fits in the 60 um between the core and the pads. Its TopMetal2
# sides are wider than 5 um, so they stand 6 um apart, and every strap keeps
# at least 8 um from them.
# TopMetal1 runs along the rows, so over them it would stand in the way of
# every rail's via stack to TopMetal2: it is laid over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 6.0 \
  -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross every Metal4 supply pin, VDD! near the pin edge and
# VDDARRAY! over the array. TopMetal1 straps cross them and the TopMetal2
# straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 \
  -offset 3.0 -starts_with POWER
add_pdn_stripe -grid sram -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch 37.8 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# No top TopMetal1 crosses the partition; the straps above drop straight
# onto its pins.
define_pdn_grid -name corr -macro -instances [$corr getName] -voltage_domains CORE
add_pdn_connect -grid corr -layers {TopMetal1 TopMetal2}

pdngen

foreach {layer direction} $restore {
  $layer setDirection $direction
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
