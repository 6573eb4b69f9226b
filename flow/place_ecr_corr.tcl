# ============================================================================
# place_ecr_corr.tcl : partition global and detailed placement
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$::env(PNR_PLACE_STEP) eq "global"} {
  load_stage 3_pdn
  read_constraints
  place_setup

  # The lanes fill the outline evenly at about 60%, so the target density
  # sits just above it to keep the broadcast tree short.
  global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
  place_connect_supplies
  estimate_parasitics -placement
  place_report $level_dir/4_gpl.rpt
  write_db $level_dir/4_gpl.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair and legalisation, after stitching
# ----------------------------------------------------------------------------

load_stage 5_stitch
read_constraints
place_setup

place_repair
detailed_placement
place_recover
optimize_mirroring
check_placement -verbose
place_connect_supplies

estimate_parasitics -placement
place_report $level_dir/6_place.rpt
write_db $level_dir/6_place.odb
