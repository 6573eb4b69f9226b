# ============================================================================
# scan_ecr_corr.tcl : partition scan replacement and chain 0 segment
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

# One chain from scan_in to scan_out, ordered by location. It must not end
# on a synchroniser's first stage, so such a flop moves one place back.
set chain [scan_serpentine $flops [expr {100 * [$block getDefUnits]}]]
if {[llength $chain] > 1 && [scan_first_stage [lindex $chain end] $root_of]} {
  set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
}

# The RTL ties scan_out low; the tie goes and the last flop drives the port.
if {[llength $chain] > 0} {
  set scan_out [$block findBTerm scan_out]
  set tied     [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set last [scan_link $block 0 $chain [[$block findBTerm scan_in] getNet] $root_of]
  $scan_out disconnect
  $scan_out connect $last
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# The top balances its chains against this length.
set channel [open $level_dir/scan_length.txt w]
puts $channel [llength $chain]
close $channel

write_db $level_dir/5_stitch.odb
