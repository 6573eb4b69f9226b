# ============================================================================
# pdn_ecr_corr.tcl : partition rails and TopMetal1 supply pins
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
load_stage 2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps run north-south and are the partition's supply pins.
# The top lays a TopMetal2 strap of the same width exactly over each of them,
# with the same pitch and spacing, so their offset here fixes the top's.
set strap_width   4.8
set strap_spacing 5.0
set strap_pitch   75.6
set strap_offset  20.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
