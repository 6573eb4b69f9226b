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

# Chains 0 and 1 pass through the partition, whose chain lengths its own
# stitching recorded. The top's flops fill the four chains to equal
# lengths, so the top segments of chains 0 and 1 are shortened by the
# partition's.
set corr_length [dict create]
set channel [open $build_dir/ecr_corr/scan_length.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 2} { dict set corr_length {*}$line }
}
close $channel
set top_length [llength $flops]
set chain_length [expr {int(ceil(($top_length + [dict get $corr_length 0] + [dict get $corr_length 1]) / 4.0))}]
foreach chain {0 1} {
  set lengths($chain) [expr {max(0, $chain_length - [dict get $corr_length $chain])}]
}
set rest [expr {$top_length - $lengths(0) - $lengths(1)}]
set lengths(2) [expr {$rest / 2}]
set lengths(3) [expr {$rest - $lengths(2)}]
puts "scan: partition segments [dict get $corr_length 0] and [dict get $corr_length 1], target length $chain_length"

# Chains 0 and 1 take the top flops nearest the partition's scan_out pins,
# chain 0 the western ones, each in nearest-neighbour order from its pin.
# Chains 2 and 3 take the rest in a serpentine over 60 um bands, chain 2
# from the south.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_location [$corr findITerm "scan_out\[0\]"]] x0 y0
lassign [pin_location [$corr findITerm "scan_out\[1\]"]] x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set keyed {}
foreach flop $flops {
  lassign [scan_location $flop] x y
  lappend keyed [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $flop]
}
set keyed [lsort -real -index 0 $keyed]
set near [lsort -integer -index 1 [lrange $keyed 0 [expr {$lengths(0) + $lengths(1) - 1}]]]
set near_flops {}
foreach item $near { lappend near_flops [lindex $item 2] }
set far_flops {}
foreach item [lrange $keyed [expr {$lengths(0) + $lengths(1)}] end] { lappend far_flops [lindex $item 2] }

set segment(0) [scan_nearest_walk [lrange $near_flops 0 [expr {$lengths(0) - 1}]] $x0 $y0]
set segment(1) [scan_nearest_walk [lrange $near_flops $lengths(0) end] $x1 $y1]
set order [scan_serpentine $far_flops [expr {60 * $dbu}]]
set segment(2) [lrange $order 0 [expr {$lengths(2) - 1}]]
set segment(3) [lrange $order $lengths(2) end]

foreach chain {0 1 2 3} {
  set segment($chain) [scan_group_roots $segment($chain) $root_of]
  set last [lindex $segment($chain) end]
  if {[llength $segment($chain)] > 1 && [scan_first_stage $last $root_of]} {
    set segment($chain) [linsert [lrange $segment($chain) 0 end-1] end-1 $last]
  }
}

# Chain inputs are the pad outputs of adc_data[3:0]. The RTL already feeds
# the partition's scan_in[1:0] from adc_data[1:0], so the top segments of
# chains 0 and 1 start at the partition's scan_out[1:0].
foreach chain {0 1 2 3} {
  set input($chain) [[[pad_of_port $block "adc_data\[$chain\]"] findITerm p2c] getNet]
}
foreach chain {0 1} {
  set corr_out [$corr findITerm "scan_out\[$chain\]"]
  set input($chain) [$corr_out getNet]
  if {$input($chain) eq "NULL"} {
    set input($chain) [scan_new_net $block corr_scan_out_$chain]
    $corr_out connect $input($chain)
  }
}

# Each chain leaves through the multiplexer in front of its host_data pad,
# which the RTL holds with the chain input tied low (or, for chains 0 and 1,
# the partition's scan_out). A missing one is added.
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
  if {$tied ne "NULL" && $tied ne $input($chain)} {
    scan_sweep $block $tied
  }
  if {[llength $segment($chain)] > 0} {
    $a1 connect [scan_link $block $chain $segment($chain) $input($chain) $root_of]
  } else {
    $a1 connect $input($chain)
  }
}

write_db $level_dir/5_stitch.odb
