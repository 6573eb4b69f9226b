# ============================================================================
# pnr_libs.tcl : kit views and stage loading for the layout flow
# ============================================================================

set level      $::env(PNR_LEVEL)
set build_dir  $::env(PNR_BUILD)
set level_dir  $build_dir/$level
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist
set corner     [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "slow"}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# The kit's own views, as synthesis and sign-off read them. The platform
# copies are older (an SRAM output limit of 6.4e-14 pF, no wide TopMetal2
# spacing rule); only the bond pad comes from the platform.
set lef_files [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram.lef]
if {$level eq "frontage_ecr"} {
  lappend lef_files \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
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

# Sign-off times with the platform's copies of the standard cell views, whose
# pin capacitances differ from the kit's by about 3%. The partition's timing
# views and every stage of the top read these; the partition's own stages
# keep the kit's views that it was closed with.
set signoff_stdcell_lib $platform/lib/$stdcell_lib.lib
set stdcell_view [expr {$level eq "frontage_ecr" ? $signoff_stdcell_lib : "$kit/sg13g2_stdcell/lib/$stdcell_lib.lib"}]

set lib_files [list \
  $stdcell_view \
  $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib]
if {$level eq "frontage_ecr"} {
  lappend lib_files \
    $kit/sg13g2_io/lib/$io_lib.lib \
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
# Chip plan
# ----------------------------------------------------------------------------

# Core utilisation counts the SRAMs, the partition outline and the top's
# standard cells. Flops count at their scan twins' area, since scan
# replacement follows the floorplan, and the top's placement repair and
# clock tree are allowed for by a growth factor.
set plan_utilisation      0.53
set plan_cell_growth      1.08
set plan_corr_utilisation 0.55

# The outline of both levels was fixed at the first RTL freeze and stays for
# every later revision: the partition 403.68 x 793.80 um, the top's core
# 2,086.56 um square. A netlist that no longer fits them at the planned
# utilisation stops the floorplan.
set plan_corr_outline     {403.68 793.80}
set plan_frozen_side      2086.56

# Widths across the core from west to east, in um
set plan_west_strip       156.0
set plan_channel          220.0
set plan_east_strip       160.0
set plan_back_gap         10.0
set plan_halo             5.0
set plan_pin_rows         150.0

# Standard cell area of a level's netlist, counted from its text so that
# either level can size the chip
proc netlist_area {name} {
  if {[info exists ::env(PNR_AREA_$name)]} { return $::env(PNR_AREA_$name) }
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  set channel [open $::build_dir/$name/synth.v]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line -> cell]} { continue }
    regsub {^sg13g2_(dfrbpq?)_} $cell {sg13g2_s\1_} cell
    set master [$db findMaster $cell]
    if {$master eq "NULL" || [$master getType] ne "CORE"} { continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  close $channel
  return $area
}

# Core side: the frozen side, which the side that the SRAMs, the partition
# outline and the top's cells need at the planned utilisation, rounded up to
# 30.24 um (a whole number of rows of 3.78 and sites of 0.48), must not exceed
proc plan_core_side {corr_outline_area} {
  set sram [[ord::get_db] findMaster $::sram]
  set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set sram_area [expr {10 * [$sram getWidth] * [$sram getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {[netlist_area frontage_ecr] * $::plan_cell_growth}]
  set needed [expr {sqrt(($sram_area + $corr_outline_area + $cell_area) / $::plan_utilisation)}]
  if {ceil($needed / 30.24) * 30.24 > $::plan_frozen_side + 0.005} {
    error [format "floorplan: the core needs %.2f um, more than the frozen %.2f um" $needed $::plan_frozen_side]
  }
  return [list $::plan_frozen_side $needed $sram_area $cell_area]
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
  read_sdc $::env(PNR_SDC)
}
