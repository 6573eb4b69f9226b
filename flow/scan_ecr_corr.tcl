# ============================================================================
# scan_ecr_corr.tcl : partition scan replacement and chains 0 and 1
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/scan_lib.tcl

# ----------------------------------------------------------------------------
# Replacement, before the grid
# ----------------------------------------------------------------------------

if {$::env(PNR_SCAN_STEP) eq "replace"} {
  load_stage 1_floorplan
  set block [ord::get_db_block]
  scan_replace_flops $block [[$block findBTerm scan_en] getNet]
  write_db $level_dir/2_scan.odb
  exit
}

# ----------------------------------------------------------------------------
# Stitching, after global placement
# ----------------------------------------------------------------------------

load_stage 4_gpl
set block [ord::get_db_block]

set flops {}
set root_of [dict create]
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
    dict set root_of [$inst getName] [scan_clock_root $inst]
  }
}

# Two chains of equal length, scan_in[c] to scan_out[c]. Chain 0 takes the
# west half of the outline and chain 1 the east half, each in two bands that
# start and end at the north edge beside its scan pins. A chain must not end
# on a synchroniser's first stage, so such a flop moves one place back.
set order [scan_columns $flops 4]
set half  [expr {[llength $order] / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

set channel [open $level_dir/scan_length.txt w]
foreach chain {0 1} {
  set flops_of [lindex $chains $chain]
  if {[llength $flops_of] > 1 && [scan_first_stage [lindex $flops_of end] $root_of]} {
    set flops_of [linsert [lrange $flops_of 0 end-1] end-1 [lindex $flops_of end]]
  }

  # The tie and port buffer of the RTL go, and the last flop drives the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  set last     [scan_link $block $chain $flops_of [[$block findBTerm "scan_in\[$chain\]"] getNet] $root_of]
  $scan_out disconnect
  scan_sweep $block $tied
  $scan_out connect $last

  # The top balances its chains against these lengths
  puts $channel "$chain [llength $flops_of]"
}
close $channel

write_db $level_dir/5_stitch.odb
