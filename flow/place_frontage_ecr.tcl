# ============================================================================
# place_frontage_ecr.tcl : top global and detailed placement, spare cells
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

  # Timing-driven placement aborts here, inside the resizer's rebuffering
  # (sta::RequiredCmp::requiredsSave), with one thread or four; the partition
  # places timing-driven, the top relies on repair after placement.
  global_placement -density 0.6 -pad_left 1 -pad_right 1

  # Each SRAM read register moves to its DOUT pin, just outside the halo. An
  # SRAM's output has only about 1.2 ns of the cycle left, and the placer
  # pulls its register toward the loads (the CFAR, behind the map columns)
  # and spends that on wire; the register's output then has a full cycle.
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set gap   [expr {round(($plan_halo + 1.0) * $dbu)}]

  proc beside_macro {inst macro y} {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R270"} {
      set x [expr {[$box xMin] - $::gap - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $::gap}]
    }
    $inst setLocation $x [expr {round($y)}]
  }

  proc output_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
  }

  proc pin_y {iterm} {
    return [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  }

  set moved 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram} { continue }
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} { continue }
        beside_macro [$load getInst] $macro [pin_y $iterm]
        incr moved
      }
    }
  }
  puts "placement: $moved SRAM read registers moved to their pins"

  # The window and map port registers drive their macro's pins straight,
  # or through the wrapper's read enable inverter. Each moves beside the
  # mean height of the pins it drives, the inverter with it.
  set port_moved 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram} { continue }
    set heights [dict create]
    set between [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
      set driver [output_driver $net]
      if {$driver eq "NULL"} { continue }
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
        set upstream [output_driver [[$inst findITerm A] getNet]]
        if {$upstream eq "NULL"} { continue }
        dict set between [[$upstream getInst] getName] $inst
        set inst [$upstream getInst]
      }
      if {![regexp {^u_core\.(win|map)_} [$inst getName]]} { continue }
      dict lappend heights [$inst getName] [pin_y $iterm]
    }
    dict for {name ys} $heights {
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      beside_macro [$block findInst $name] $macro $y
      if {[dict exists $between $name]} {
        beside_macro [dict get $between $name] $macro $y
      }
      incr port_moved
    }
  }
  puts "placement: $port_moved window and map port registers moved beside their macros"
  place_connect_supplies

  estimate_parasitics -placement
  place_report $level_dir/4_gpl.rpt
  write_db $level_dir/4_gpl.odb
  exit
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

load_stage 5_stitch
read_constraints
place_setup

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for every constant, over 1,400 pins on the
# SRAMs' BIST inputs, and repair never buffers a constant net. The loads are
# taken in order along each instance's edge, four to a new tie cell beside
# them; eight on one tie still broke the SRAMs' 0.6 ns input slew limit.
proc split_ties {limit} {
  set added 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [$inst isDoNotTouch]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [[$iterm getInst] getName] $x $y $iterm]
      }
    }
    set loads [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $loads]]]

    # Groups never span two instances
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] == $limit || ([llength $group] > 0 && \
          [lindex $group 0 0] ne [lindex $load 0])} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    if {[llength $groups] == 1} { continue }

    foreach group $groups {
      set name [$inst getName]_split_$added
      set tie [odb::dbInst_create $::block $master $name]
      set group_net [odb::dbNet_create $::block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $group_net
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load owner x y iterm
        $iterm disconnect
        $iterm connect $group_net
        incr x_sum $x
        incr y_sum $y
      }
      $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr added
    }

    # The original stays only where it still drives a port
    set net [$output getNet]
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr added -1
    }
  }
  puts "ties: $added tie cells added, $limit loads at most on each"
}

split_ties 4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Banks for the late change: in the west strip beside the template macros'
# write ports, in the channel beside the resampler and u_tpl2, and in the
# east strip beside the detection list, each at the south, the corridor and
# the north. Every input is tied low, eight pins to a tie cell.
set bank_cells {
  sg13g2_nand2_1  8
  sg13g2_nor2_1   8
  sg13g2_inv_1    4
  sg13g2_xor2_1   4
  sg13g2_mux2_1   4
  sg13g2_a21oi_1  4
  sg13g2_o21ai_1  4
  sg13g2_sdfrbpq_1 8
}

proc strip_centre {name} {
  set sram_short [expr {[[[ord::get_db] findMaster $::sram] getHeight] / double($::dbu)}]
  set west [expr {[$::core xMin] / double($::dbu)}]
  set east [expr {[$::core xMax] / double($::dbu)}]
  switch $name {
    west    { return [expr {$west + $::plan_west_strip / 2.0}] }
    channel { return [expr {$west + $::plan_west_strip + 2 * $sram_short + $::plan_back_gap \
                            + $::plan_channel / 2.0}] }
    east    { return [expr {$east - $::plan_east_strip / 2.0}] }
  }
}

proc spare_tie {bank} {
  global tie_net tie_load tie_count
  if {[info exists tie_load($bank)] && $tie_load($bank) < 8} {
    incr tie_load($bank)
    return $tie_net($bank)
  }
  incr tie_count($bank)
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] spare_${bank}_tie_$tie_count($bank)]
  set net [odb::dbNet_create $::block spare_${bank}_low_$tie_count($bank)]
  [$tie findITerm L_LO] connect $net
  $tie setDoNotTouch 1
  set tie_net($bank)  $net
  set tie_load($bank) 1
  lappend ::bank_insts($bank) $tie
  return $net
}

set spare_count 0
foreach strip {west channel east} {
  set x [expr {round([strip_centre $strip] * $dbu)}]
  foreach {position fraction} {south 0.2 corridor 0.5 north 0.8} {
    set bank ${strip}_$position
    set y [expr {round([$core yMin] + $fraction * [$core dy])}]
    set bank_insts($bank) {}
    foreach {cell count} $bank_cells {
      set master [$db findMaster $cell]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${bank}_${cell}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect [spare_tie $bank] }
        }
        if {![string match *sdfrbpq* $cell]} { $inst setDoNotTouch 1 }
        lappend bank_insts($bank) $inst
        incr spare_count
      }
    }
    foreach inst $bank_insts($bank) {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
puts "spares: $spare_count cells in [llength [array names bank_insts]] banks"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

place_repair

# The partial blockages over the strips have spread global placement; the
# legaliser takes any blockage as a hard one, so they go before it.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
place_recover
optimize_mirroring
check_placement -verbose

place_connect_supplies

estimate_parasitics -placement
place_report $level_dir/6_place.rpt
write_db $level_dir/6_place.odb
