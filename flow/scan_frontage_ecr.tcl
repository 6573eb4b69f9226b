# ============================================================================
# scan_frontage_ecr.tcl : top scan replacement and four chains
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/scan_lib.tcl

proc pad_of_port {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

# ----------------------------------------------------------------------------
# Replacement, before the grid
# ----------------------------------------------------------------------------

if {$::env(PNR_SCAN_STEP) eq "replace"} {
  load_stage 1_floorplan
  set block [ord::get_db_block]
  set scan_enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]
  scan_replace_flops $block $scan_enable
  write_db $level_dir/2_scan.odb
  exit
}

# ----------------------------------------------------------------------------
# Stitching, after global placement
# ----------------------------------------------------------------------------

load_stage 4_gpl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scan_enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]

set flops {}
set root_of [dict create]
set corr ""
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
    dict set root_of [$inst getName] [scan_clock_root $inst]
  } elseif {[[$inst getMaster] getName] eq "ecr_corr"} {
    set corr $inst
  }
}

# Chain 0 passes through the partition, whose own chain length the
# partition's stitching recorded. The top's flops fill the four chains to
# equal lengths.
set channel [open $build_dir/ecr_corr/scan_length.txt]
set corr_length [string trim [read $channel]]
close $channel
set top_length [llength $flops]
set chain_length [expr {int(ceil(($top_length + $corr_length) / 4.0))}]
set lengths(0) [expr {max(0, $chain_length - $corr_length)}]
set rest [expr {$top_length - $lengths(0)}]
foreach chain {1 2 3} {
  set lengths($chain) [expr {$rest / (4 - $chain)}]
  set rest [expr {$rest - $lengths($chain)}]
}

# Serpentine order over 60 um bands from the south; chain 1 takes the
# south, chain 0's short segment the middle beside the partition's scan
# pins, then chains 2 and 3.
set order [scan_serpentine $flops [expr {60 * $dbu}]]
set first 0
foreach chain {1 0 2 3} {
  set segment($chain) [scan_group_roots [lrange $order $first [expr {$first + $lengths($chain) - 1}]] $root_of]
  incr first $lengths($chain)
  set last [lindex $segment($chain) end]
  if {[llength $segment($chain)] > 1 && [scan_first_stage $last $root_of]} {
    set segment($chain) [linsert [lrange $segment($chain) 0 end-1] end-1 $last]
  }
}

# Chain inputs are the pad outputs of adc_data[3:0]. The RTL already feeds
# the partition's scan_in from adc_data[0], so chain 0's top segment starts
# at the partition's scan_out.
foreach chain {0 1 2 3} {
  set input($chain) [[[pad_of_port $block "adc_data\[$chain\]"] findITerm p2c] getNet]
}
set corr_out [$corr findITerm scan_out]
set input(0) [$corr_out getNet]
if {$input(0) eq "NULL"} {
  set input(0) [scan_new_net $block corr_scan_out]
  $corr_out connect $input(0)
}

# Each chain leaves through the multiplexer in front of its host_data pad,
# which the RTL holds with the chain input tied low (or, for chain 0, the
# partition's scan_out). A missing one is added.
foreach chain {0 1 2 3} {
  set pad [pad_of_port $block "host_data\[$chain\]"]
  set c2p [$pad findITerm c2p]
  set mux [[scan_driver [$c2p getNet]] getInst]
  if {[[$mux getMaster] getName] ne "sg13g2_mux2_1"} {
    set function [$c2p getNet]
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] scan_out_mux_$chain]
    set muxed [scan_new_net $block scan_out_$chain]
    $c2p disconnect
    [$mux findITerm A0] connect $function
    [$mux findITerm S]  connect $scan_enable
    [$mux findITerm X]  connect $muxed
    $c2p connect $muxed
    set box [$pad getBBox]
    $mux setLocation [expr {[[$block getCoreArea] xMax] - 20 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $mux setPlacementStatus PLACED
  }
  set a1 [$mux findITerm A1]
  set tied [$a1 getNet]
  $a1 disconnect
  if {$tied ne "NULL" && $tied ne $input(0)} {
    set driver [scan_driver $tied]
    if {$driver ne "NULL" && [llength [$tied getITerms]] == 1 && \
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {[llength $segment($chain)] > 0} {
    $a1 connect [scan_link $block $chain $segment($chain) $input($chain) $root_of]
  } else {
    $a1 connect $input($chain)
  }
}

write_db $level_dir/5_stitch.odb
