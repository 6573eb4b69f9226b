# ============================================================================
# gates_picture.tcl : clock gates of the top and the flops they reach
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
set stage [expr {[info exists ::env(PNR_STAGE)] ? $::env(PNR_STAGE) : "final"}]
read_db $level_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# A clock gate is a sequential standard cell with a clock input and a GCLK
# output. A repeater is a cell with one signal input, one signal output and
# no state, which takes in the tree's buffers and inverters and stops at
# muxes.
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} { return $::kinds($name) }
  set inputs 0
  set outputs 0
  set clocked 0
  set gated 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs; if {[$mterm getName] eq "GCLK"} { set gated 1 } }
    }
    if {$type eq "CLOCK"} { set clocked 1 }
  }
  set cell [expr {[$master getType] eq "CORE"}]
  set kind other
  if {$cell && [$master isSequential] && $clocked} {
    set kind [expr {$gated ? "gate" : "flop"}]
  } elseif {$cell && ![$master isSequential] && $inputs == 1 && $outputs == 1} {
    set kind repeater
  }
  set ::kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Flops, gates and other sinks below a clock net, through repeaters
proc clock_sinks {root} {
  set found [dict create flop {} gate {} other {}]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "repeater"} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {($kind eq "flop" || $kind eq "gate") && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend found $kind $inst
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        dict lappend found other $iterm
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Gates and their banks
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "gate"} { lappend gates $inst }
}
if {![llength $gates]} {
  puts "error: no clock gate in $stage.odb; no picture written"
  exit 1
}

# The unit is the gate's first level below the core, and the core's own
# gates serve its memory ports.
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^u_core\.u_([a-z]+)\.} $name -> unit]} { return $unit }
  if {[string match u_core.* $name]} { return ports }
  return top
}

set banks [dict create]
set gated_flops 0
set stray 0
foreach gate $gates {
  set sinks [clock_sinks [output_net $gate]]
  dict set banks $gate [dict get $sinks flop]
  incr gated_flops [llength [dict get $sinks flop]]
  incr stray [llength [dict get $sinks gate]]
  incr stray [llength [dict get $sinks other]]
}

# ----------------------------------------------------------------------------
# Core tree
# ----------------------------------------------------------------------------

# The root is found by walking back from the first gate's clock pin through
# repeaters to the first driver that is not one.
foreach iterm [[lindex $gates 0] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
}
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [master_kind [[$driver getInst] getMaster]] ne "repeater"} { break }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { set net [$iterm getNet] }
  }
}
set tree [clock_sinks $net]
set ungated [dict get $tree flop]
set tree_gates [llength [dict get $tree gate]]

set all_flops 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "flop"} { incr all_flops }
}

# ----------------------------------------------------------------------------
# Drawing list
# ----------------------------------------------------------------------------

proc box_um {box} {
  return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set drawing [open $::env(GATES_DRAWING) w]
puts $drawing "die [box_um [$block getDieArea]]"
puts $drawing "core [box_um [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { puts $drawing "macro [box_um [$inst getBBox]]" }
}
foreach gate $gates {
  puts $drawing "gate [unit_of $gate] [centre $gate]"
  foreach flop [dict get $banks $gate] { puts $drawing "flop [centre $flop]" }
}
foreach flop $ungated { puts $drawing "ungated [centre $flop]" }
close $drawing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $::env(GATES_SUMMARY) w]
puts $summary "Clock gates of frontage_ecr and the flops each one reaches, from $stage.odb."
puts $summary "Width and height span the bank's flop centres. Centroid is the distance from the gate"
puts $summary "to the mean of its flops, farthest the distance to its farthest flop, both straight"
puts $summary "lines from the gate's centre. All in um."
puts $summary ""
set header [format "%-56s  %-10s  %5s  %7s  %7s  %9s  %9s" gate unit flops width height centroid farthest]
puts $summary $header
puts $summary [string repeat - [string length $header]]

set units [dict create]
set unit_flops [dict create]
set distances [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  lassign [centre $gate] gate_x gate_y
  set flops [dict get $banks $gate]
  set unit [unit_of $gate]
  dict incr units $unit
  dict incr unit_flops $unit [llength $flops]
  if {![llength $flops]} {
    puts $summary [format "%-56s  %-10s  %5d" [$gate getName] $unit 0]
    continue
  }

  set xs {}
  set ys {}
  set farthest 0.0
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, hypot($x - $gate_x, $y - $gate_y))}]
  }
  set centroid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centroid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set distance [expr {hypot($centroid_x - $gate_x, $centroid_y - $gate_y)}]
  dict lappend distances $unit $distance
  puts $summary [format "%-56s  %-10s  %5d  %7.1f  %7.1f  %9.1f  %9.1f" [$gate getName] $unit [llength $flops] \
    $width $height $distance $farthest]
}

puts $summary ""
set header [format "%-10s  %5s  %5s  %14s" unit gates flops "worst centroid"]
puts $summary $header
puts $summary [string repeat - [string length $header]]
foreach unit [lsort [dict keys $units]] {
  set worst [expr {[dict exists $distances $unit] ? [tcl::mathfunc::max {*}[dict get $distances $unit]] : 0.0}]
  puts $summary [format "%-10s  %5d  %5d  %14.1f" $unit [dict get $units $unit] [dict get $unit_flops $unit] $worst]
}

puts $summary ""
puts $summary [format "%-40s  %5d" "clock gates" [llength $gates]]
puts $summary [format "%-40s  %5d" "gates on the core tree" $tree_gates]
puts $summary [format "%-40s  %5d" "flops behind a gate" $gated_flops]
puts $summary [format "%-40s  %5d" "ungated flops on the core tree" [llength $ungated]]
puts $summary [format "%-40s  %5d" "flops off the core tree" [expr {$all_flops - $gated_flops - [llength $ungated]}]]
puts $summary [format "%-40s  %5d" "other sinks below a gate" $stray]
close $summary
puts "picture: [llength $gates] gates, $gated_flops gated flops, [llength $ungated] ungated on the core tree"
