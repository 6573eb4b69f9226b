# ============================================================================
# pnr_libs.tcl : kit views and stage loading for the layout flow
# ============================================================================

set level      $::env(PNR_LEVEL)
set build_dir  $::env(PNR_BUILD)
set level_dir  $build_dir/$level
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist
set corner     [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "slow"}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/$sram.lef]
if {$level eq "frontage_ecr"} {
  lappend lef_files \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $build_dir/ecr_corr/ecr_corr.lef
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------

set lib_names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C}]
lassign [dict get $lib_names $corner] stdcell_lib io_lib sram_suffix

set lib_files [list \
  $platform/lib/$stdcell_lib.lib \
  $platform/lib/${sram}_$sram_suffix.lib]
if {$level eq "frontage_ecr"} {
  lappend lib_files \
    $platform/lib/$io_lib.lib \
    $build_dir/ecr_corr/ecr_corr_$corner.lib
}

proc read_views {with_lef} {
  if {$with_lef} {
    foreach file $::lef_files { read_lef $file }
  }
  foreach file $::lib_files {
    if {[file exists $file]} { read_liberty $file }
  }
}

# ----------------------------------------------------------------------------
# Stage loading
# ----------------------------------------------------------------------------

# Wire parasitics follow the platform's correlation, so placement and the
# later stages estimate alike.
proc load_stage {stage} {
  read_views 0
  read_db $::level_dir/$stage.odb
  source $::platform/setRC.tcl
}

proc read_constraints {} {
  set sdc $::env(PNR_SDC)
  read_sdc $sdc
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
}
