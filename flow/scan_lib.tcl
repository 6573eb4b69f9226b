# ============================================================================
# scan_lib.tcl : scan flop replacement and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Every flop becomes its scan twin with the same drive. odb cannot swap
# masters with different pins, so each flop is rebuilt under its own name.
proc scan_replace_flops {block scan_enable} {
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(dfrbp|dfrbpq)_\d$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^sg13g2_(dfrbp|dfrbpq)_(\d)$} [[$inst getMaster] getName] -> kind drive
    set master [$db findMaster sg13g2_s${kind}_$drive]
    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops replaced"
  return [llength $flops]
}

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock root of a flop is the first net above its clock pin that no
# buffer, inverter or clock gate drives: a pad output or the clock mux.
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { break }
    set master [[$driver getInst] getMaster]
    set name   [$master getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $name]} {
      set input [expr {[string match *slgcp* $name] || [string match *lgcp* $name] ? "CLK" : "A"}]
      set net [[[$driver getInst] findITerm $input] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

proc scan_is_flop {inst} {
  return [regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]
}

# A synchroniser's first stage takes its data from another clock root, a
# pad, a port or a tie cell and feeds exactly one flop of its own root.
proc scan_first_stage {flop root_of} {
  set q [[$flop findITerm Q] getNet]
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$q getBTerms]] > 0} { return 0 }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![scan_is_flop [$load getInst]]} { return 0 }
  set d [[$flop findITerm D] getNet]
  if {$d eq "NULL"} { return 0 }
  if {[llength [$d getBTerms]] > 0} { return 1 }
  set driver [scan_driver $d]
  if {$driver eq "NULL"} { return 1 }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master] || [string match sg13g2_IOPad* $master]} { return 1 }
  if {[scan_is_flop $source]} {
    return [expr {[dict get $root_of [$source getName]] ne [dict get $root_of [$flop getName]]}]
  }
  return 0
}

# Removes a net that nothing reads any more, with the buffers and the tie
# cell that drove it. The RTL holds each scan output low through a tie and a
# port buffer; left behind, the buffer would keep driving a net of the
# port's name beside the port's new net.
proc scan_sweep {block net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { break }
    set driver [scan_driver $net]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf_|tie)} $master]} { break }
      if {[string match sg13g2_buf_* $master]} { set next [[$inst findITerm A] getNet] }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Orders flops in vertical bands of equal count, running south in the
# first band, north in the second and so on. An even number of bands
# starts and ends a chain at the north edge.
proc scan_columns {flops bands} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[scan_location $flop] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set column [lsort -integer -index 1 [lrange $keyed $first $last]]
    if {$band % 2 == 0} { set column [lreverse $column] }
    foreach item $column { lappend ordered [lindex $item 2] }
  }
  return $ordered
}

# Orders flops by nearest neighbour from a start point
proc scan_nearest_walk {flops x y} {
  set left {}
  foreach flop $flops {
    lappend left [list {*}[scan_location $flop] $flop]
  }
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops by a serpentine over horizontal bands, so that each chain
# stays local and neighbouring chains take neighbouring bands.
proc scan_serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    set band [expr {$y / $band_height}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_q_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [scan_new_net $block [$flop getName]_scan_q]
  }
  return [$q getNet]
}

# A net never takes an instance's name, since a netlist written from the
# database would then declare one name twice.
proc scan_new_net {block name} {
  set taken [expr {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"}]
  set net [expr {$taken ? "NULL" : [odb::dbNet_create $block $name]}]
  for {set index 1} {$net eq "NULL"} {incr index} {
    if {[$block findInst ${name}_$index] eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$index]
    }
  }
  return $net
}

# A transparent-low latch on the launching clock where a chain passes from
# one clock root to another, so that shift hold does not depend on the skew
# between the two trees.
proc scan_lockup {block name from_flop to_pin} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [scan_q_net $block $from_flop]
  set high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tiehi]
  set tie  [scan_new_net $block ${name}_high]
  [$high findITerm L_HI] connect $tie
  [$latch findITerm RESET_B] connect $tie
  set out [scan_new_net $block ${name}_q]
  [$latch findITerm Q] connect $out
  $to_pin connect $out
  lassign [scan_location $from_flop] x y
  $latch setLocation $x $y
  $high setLocation $x $y
  $latch setPlacementStatus PLACED
  $high setPlacementStatus PLACED
}

# Keeps each clock root's flops together in a chain, in their order, so that
# a chain changes root as few times as possible. The root with the most
# flops, the core clock's, leads: the chain input is an ADC data pad timed
# on the core clock, and a chain that began on an SPI flop put that pad's
# 14 ns input delay on a crossing bounded at one core cycle.
proc scan_group_roots {flops root_of} {
  set roots {}
  foreach flop $flops {
    set root [dict get $root_of [$flop getName]]
    if {$root ni $roots} { lappend roots $root }
    lappend members($root) $flop
  }
  set ranked [lsort -integer -decreasing -index 1 \
    [lmap root $roots {list $root [llength $members($root)]}]]
  set grouped {}
  foreach entry $ranked { lappend grouped {*}$members([lindex $entry 0]) }
  return $grouped
}

# Links a chain: the first flop takes the chain input net, each next flop
# the previous flop's Q (through a lockup latch at a change of clock root).
# Returns the net of the last flop's Q.
proc scan_link {block chain flops input_net root_of} {
  set previous ""
  set lockups 0
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    $scd disconnect
    if {$previous eq ""} {
      $scd connect $input_net
    } elseif {[dict get $root_of [$previous getName]] ne [dict get $root_of [$flop getName]]} {
      scan_lockup $block scan_lockup_${chain}_$lockups $previous $scd
      incr lockups
    } else {
      $scd connect [scan_q_net $block $previous]
    }
    set previous $flop
  }
  puts "scan: chain $chain has [llength $flops] flops and $lockups lockup latches"
  return [scan_q_net $block $previous]
}
