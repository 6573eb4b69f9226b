# ============================================================================
# eco_late_change.tcl : late change patched into the closed top database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/pnr_libs.tcl
source $flow_dir/place_lib.tcl
source $flow_dir/route_lib.tcl
source $flow_dir/top_lib.tcl
source $flow_dir/spef_corner.tcl
source $flow_dir/hold_cells.tcl
source $flow_dir/setup_cells.tcl

set closed  $::env(ECO_CLOSED)
set patch   $::env(ECO_PATCH)
set out_dir $::env(ECO_OUT)

# top_load reads the stage from the level's folder; the reports that follow
# go to the ECO's own folder.
set level_dir [file dirname $closed]
top_load [file rootname [file tail $closed]]
set level_dir $out_dir

# As in the closed database's own ECO: the east outputs keep the delay cells
# that balanced them against host_clk, and scan_en is timed from its pin so
# that shift paths of the new flops get hold repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {host_data[*] host_valid host_frame host_irq}]
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
place_setup

# Each corner reads its copy of an extraction (spef_corner.tcl)
proc read_corner_spef {spef} {
  foreach name $::route_corners {
    set copy $::out_dir/[file rootname [file tail $spef]]_$name.spef
    spef_for_corner $spef $name $copy
    read_spef -corner $name $copy
  }
}

set closed_spef [file rootname $closed].spef
read_corner_spef $closed_spef
set setup_before [sta::worst_slack -max]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_before  [sta::worst_slack -min]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: closed database, worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set start_masters [dict create]
foreach inst [$block getInsts] { dict set start_masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Dead cells go before the incremental router starts, and the nets that
# they leave empty with them. Destroyed under the router, a clock buffer
# whose flops had all died stopped it later (signal 11 in
# updateDirtyRoutes). The nets that keep pins are marked for rerouting by
# connecting a pin of each again once the router watches.
set removed {}
set removed_from {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] ne "remove"} { continue }
  lassign $line kind name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "eco: dead cell $name ($master_name) is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend removed_from [$net getName] }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}
close $channel

set emptied 0
set rerouted {}
foreach name [lsort -unique $removed_from] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  } else {
    lappend rerouted $net
  }
}

global_route -start_incremental
foreach net $rerouted {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Nets of the patch are created on first use; every other net must exist
set created [dict create]
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![dict exists $::fresh $name]} { error "eco: net $name is not in the database" }
  dict set ::created $name 1
  return [odb::dbNet_create $block $name]
}

proc patch_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

set channel [open $patch]
set records {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  lappend records $line
}
close $channel

# New nets are the patch's own and the outputs of new flops, which keep
# their registers' names
set fresh [dict create]
foreach record $records {
  foreach item $record {
    if {[string match eco_net_* $item]} { dict set fresh $item 1 }
  }
  if {[lindex $record 0] eq "flop"} {
    set q [dict get [lrange $record 3 end] Q]
    if {[$block findNet $q] ne "NULL"} { error "eco: output net $q is already in the database" }
    dict set fresh $q 1
  }
}

set groups  [dict create]
set added   {}
set flops   [dict create]
set gates   [dict create]
set sinks   0
foreach net $rerouted { touch $net }
foreach record $records {
  set kind [lindex $record 0]
  switch $kind {
    group {
      dict set groups [lindex $record 1] [lrange $record 2 end]
    }
    cell {
      lassign $record kind name master_name
      set inst [patch_inst $name $master_name]
      foreach {pin net_name} [lrange $record 3 end] {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
      }
      lappend added $inst
    }
    gate {
      lassign $record kind name master_name
      set inst [patch_inst $name $master_name]
      set pins [dict create {*}[lrange $record 3 end]]
      foreach pin {GATE GCLK} {
        set net [patch_net [dict get $pins $pin]]
        [$inst findITerm $pin] connect $net
        touch $net
      }
      dict set gates $name [list $inst [dict get $pins CLK] [dict get $pins SCE] [dict get $pins GCLK]]
      lappend added $inst
    }
    flop {
      lassign $record kind name master_name
      set inst [patch_inst $name $master_name]
      set pins [dict create {*}[lrange $record 3 end]]
      set connected {D Q}
      if {[dict exists $fresh [dict get $pins CLK]]} { lappend connected CLK }
      foreach pin $connected {
        set net [patch_net [dict get $pins $pin]]
        [$inst findITerm $pin] connect $net
        touch $net
      }
      dict set flops $name [list $inst [dict get $pins CLK] [dict get $pins RESET_B]]
      lappend added $inst
    }
    connect {
      lassign $record kind name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: sink $name is not in the database" }
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [patch_net $net_name]
      $iterm connect $net
      touch $net
      incr sinks
    }
    remove {
      # done before the router started
    }
    default {
      error "eco: unknown patch record $kind"
    }
  }
}

# Nets that reconnected sinks leave without any pin go too
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $added] cells added, $sinks sink pins reconnected, [llength $removed] dead cells and $emptied nets removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The corridor's repeater registers stand beside the monitor's: the two
# west-bound and east-bound stages of each third share its place.
set registers [dict create]
foreach inst [$block getInsts] {
  regsub {\$_\w+_$} [$inst getName] {} register
  dict set registers $register $inst
}
set beside [dict create \
  u_core.step_west_stage u_core.u_monitor.west_valid \
  u_core.skip_west_stage u_core.u_monitor.west_valid \
  u_core.step_east_stage u_core.u_monitor.out_valid \
  u_core.skip_east_stage u_core.u_monitor.out_valid]

# The buffers that isolate a tapped net stand beside its driver
set position [dict create]
set fixed    [dict create]
foreach inst $added {
  set name [$inst getName]
  regsub {\$_\w+_$} $name {} register
  if {[dict exists $beside $register]} {
    dict set position $name [inst_xy [dict get $registers [dict get $beside $register]]]
    dict set fixed $name 1
  } elseif {[string match eco_tap_* $name]} {
    dict set position $name [pin_xy [driver_pin [[$inst findITerm A] getNet]]]
    dict set fixed $name 1
  }
}

# Every other new cell goes to the mean of its nets' other pins, found by
# repeated averaging. A pin of the database counts at its place, and a net
# that the patch taps counts at its driver, so that a new load on a long
# net sits near its source rather than at the centre of its loads.
set anchors [dict create]
set partners [dict create]
foreach inst $added {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set points {}
    set others {}
    if {![dict exists $created [$net getName]]} {
      set driver [driver_pin $net]
      if {$driver ne "NULL"} { lappend points [pin_xy $driver] }
    } else {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        if {[dict exists $existing [$other_inst getName]]} {
          lappend points [pin_xy $other]
        } else {
          lappend others [$other_inst getName]
        }
      }
    }
    if {[llength $points] + [llength $others] > 0} {
      dict lappend anchors $name $points
      dict lappend partners $name $others
    }
  }
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name lists} $anchors {
  foreach points $lists {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
}
set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
foreach inst $added {
  if {![dict exists $position [$inst getName]]} { dict set position [$inst getName] $centre }
}

for {set pass 0} {$pass < 200} {incr pass} {
  set next [dict create]
  dict for {name lists} $anchors {
    if {[dict exists $fixed $name]} { continue }
    set x 0.0
    set y 0.0
    set nets 0
    foreach points $lists others [dict get $partners $name] {
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
        incr pins
      }
      foreach other $others {
        lassign [dict get $position $other] other_x other_y
        set net_x [expr {$net_x + $other_x}]
        set net_y [expr {$net_y + $other_y}]
        incr pins
      }
      set x [expr {$x + $net_x / $pins}]
      set y [expr {$y + $net_y / $pins}]
      incr nets
    }
    dict set next $name [list [expr {$x / $nets}] [expr {$y / $nets}]]
  }
  set position [dict merge $position $next]
}

foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
# A new gate's output over the kit's fanout limit of 8 has its flops split
# along their longer spread into groups of at most 8, each behind a buffer
# at its centre, as the closed database's tree does (clock_fanout_split).
# The buffers are made in the database itself. These nets become clock
# nets only once the patch has its global routes: set so before, they
# stopped the incremental global router (signal 11 in updateDirtyRoutes).
set gate_buffers 0
set gate_clock_nets {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name entry} $gates {
  set output [$block findNet [lindex $entry 3]]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} { continue }
  set placed [lmap iterm $loads {
    lassign [pin_xy $iterm] x y
    list $iterm $x $y}]
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -real -index $along $placed]
  set count [expr {([llength $placed] + 7) / 8}]
  set size  [expr {([llength $placed] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {int([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {int([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master eco_gate_clock_$gate_buffers]
    set net [odb::dbNet_create $block eco_gate_clock_${gate_buffers}_net]
    lappend gate_clock_nets [$net getName]
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    touch $net
    touch $output
    incr gate_buffers
  }
}
detailed_placement
set moved 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_xy $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalised, largest move %.1f um" [expr {$moved / $dbu}]]
if {[dict size $gates] > 0} {
  puts "eco: [dict size $gates] new clock gates, $gate_buffers buffers behind them"
}

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new flops
# ----------------------------------------------------------------------------

proc nearest {inst names} {
  lassign [inst_xy $inst] x y
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e30
  foreach name $names {
    set other [$block findInst $name]
    lassign [inst_xy $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Clock, scan enable and reset come from the nearest flop of the same clock
# and reset whose net is a leaf, with flops alone as its loads, and still
# has room below the kit's fanout limit of 8. A new flop on a trunk net got
# that net buffered again, which delayed the partition's reset by 0.7 ns.
# Where every leaf is full, the nearest net is taken.
proc leaf_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    incr loads
  }
  return [expr {$loads < 7}]
}

proc nearest_leaf {inst names pin} {
  lassign [inst_xy $inst] x y
  set block [ord::get_db_block]
  set ranked {}
  foreach name $names {
    set other [$block findInst $name]
    lassign [inst_xy $other] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach entry $ranked {
    set net [[[lindex $entry 1] findITerm $pin] getNet]
    if {[leaf_room $net]} { return $net }
  }
  return [[[lindex $ranked 0 1] findITerm $pin] getNet]
}

# A new clock gate takes its clock and test enable so too. A flop behind
# it has its clock already, and takes its scan enable from the group that
# clocks the gate.
set gate_clocks [dict create]
dict for {name entry} $gates {
  lassign $entry inst clock_group enable_group output
  foreach {pin group} [list CLK $clock_group SCE $enable_group] {
    set net [nearest_leaf $inst [dict get $groups $group] $pin]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  dict set gate_clocks $output $clock_group
  lappend gate_clock_nets $output
}
dict for {name entry} $flops {
  lassign $entry inst clock_group reset_group
  set connections [list RESET_B $reset_group]
  if {[dict exists $gate_clocks $clock_group]} {
    lappend connections SCE [dict get $gate_clocks $clock_group]
  } else {
    lappend connections CLK $clock_group SCE $clock_group
  }
  foreach {pin group} $connections {
    set net [nearest_leaf $inst [dict get $groups $group] $pin]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}


# The new flops are chained behind the last flop of the nearest chain that
# ends on the core clock, gated or not, in nearest-neighbour order, so that
# full scan holds. A flop is on the core clock when its clock traces up
# through buffers and clock gates to the root of the new flops' clock. Each chain leaves through the scan multiplexer ahead of its
# host_data pad; the chains of the frozen design keep their order.
proc chain_end {index} {
  set net [[[ord::get_db_block] findInst u_pad_host_data_$index] findITerm c2p]
  set net [$net getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[driver_pin $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return [$driver findITerm A1] }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { break }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no scan multiplexer ahead of host_data\[$index\]"
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  error "eco: no clock root within 64 stages of [$net getName]"
}

proc last_flop {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[driver_pin $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return $driver }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return "NULL" }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set new_flops [lmap {name entry} $flops {lindex $entry 0}]
set sum_x 0.0
set sum_y 0.0
foreach inst $new_flops {
  lassign [inst_xy $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set core_clock ""
dict for {name entry} $flops {
  set group [lindex $entry 1]
  if {[dict exists $gate_clocks $group]} { set group [dict get $gate_clocks $group] }
  if {$core_clock eq ""} { set core_clock $group }
}
set core_flop [[ord::get_db_block] findInst [lindex [dict get $groups $core_clock] 0]]
set core_root [clock_root [[$core_flop findITerm CLK] getNet]]

set chain -1
set best_distance 1e30
foreach index {0 1 2 3} {
  set last [last_flop [chain_end $index]]
  if {$last eq "NULL" || [clock_root [[$last findITerm CLK] getNet]] ne $core_root} { continue }
  lassign [inst_xy $last] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best_distance} {
    set chain $index
    set best_distance $distance
  }
}
if {$chain < 0} { error "eco: no chain ends on a core clock flop" }

set mux_input [chain_end $chain]
set previous [$mux_input getNet]
set here [last_flop $mux_input]
set chain_last [$here getName]
set left $new_flops
set order {}
while {[llength $left] > 0} {
  set next [nearest $here [lmap inst $left {$inst getName}]]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here $next
}
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  touch $previous
  set previous [[$inst findITerm Q] getNet]
}
touch [$mux_input getNet]
$mux_input disconnect
$mux_input connect $previous
puts "eco: [llength $order] new flops chained behind $chain_last on chain $chain, before host_data\[$chain\]"

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

# Repair buffers and sizes the new paths. It may resize an existing cell
# too: the cell keeps its place and orientation, and its new size stays
# only where it fits there, inside its row and clear of every other
# existing cell; elsewhere the cell gets its own master back. In a second
# run most such sizes were undone, which left the repaired paths short
# (0.157 ns predicted, -0.349 ns found). dont_touch on existing cells is
# no help, because repair then stops on the first net that has a held load
# pin (RSZ-3006).
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inst_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  return $snapshot
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Existing cells that repair resized keep their new size where it fits
# among the other existing cells and the macros, and the others get their
# own master back; new cells make room in the legalisation that follows.
# Returns the cells kept.
proc settle_sizes {before} {
  set block [ord::get_db_block]
  set by_row [dict create]
  set large {}
  foreach inst [$block getInsts] {
    if {![dict exists $::existing [$inst getName]]} { continue }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    if {[string match CORE* [[$inst getMaster] getType]]} {
      dict lappend by_row [$box yMin] $entry
    } else {
      lappend large $entry
    }
  }
  set kept {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::existing $name]} { continue }
    set master [lindex [dict get $before $name] 0]
    if {[$inst getMaster] eq $master} { continue }
    set box [$inst getBBox]
    set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set fits 0
    foreach row $::rows {
      lassign $row x0 y0 x1 y1
      if {[lindex $here 1] == $y0 && [lindex $here 3] <= $y1 && [lindex $here 0] >= $x0 && [lindex $here 2] <= $x1} {
        set fits 1
        break
      }
    }
    set others [concat $large [expr {[dict exists $by_row [lindex $here 1]] ? [dict get $by_row [lindex $here 1]] : {}}]]
    foreach other $others {
      if {!$fits} { break }
      if {[lindex $other 4] ne $name && [overlaps $here $other]} { set fits 0 }
    }
    if {$fits} {
      lappend kept $inst
    } else {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "eco: [llength $kept] existing cells keep the size that repair gave them in place, $restored get their own back"
  return $kept
}

# Nets that the patch left alone are held during design and setup repair:
# their slew and load were signed off on the extracted wires, and buffering
# them would change paths that the patch does not touch. Hold is repaired
# on every net, since new flops on clock leaves move existing shift-mode
# hold paths by some 30 ps; the hold margin lies below the closed
# database's worst sign-off hold slack (+0.016 ns), so only endpoints that
# the patch or the repair disturbed are buffered.
# The held nets are released even when repair stops with an error: left
# held, the supply nets were skipped by global_connect, and the fill cells
# placed after it had no supply (sign-off's grid check, 297,828 pins).
proc repair_round {setup_margin} {
  set block [ord::get_db_block]
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # Slew, capacitance and fanout are repaired with scan_en and test_mode
  # free, as at the closed top: under the functional case analysis the scan
  # enable nets are constant and repair passes over them, and the new flops
  # on full leaves of that tree left six pins over the fanout limit of 8
  # (up to 12) and one at 301 fF in mode shift at sign-off.
  set static [get_ports {scan_en test_mode}]
  set failed [catch {
    unset_case_analysis $static
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 $static
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  } message options]
  set_case_analysis 0 $static
  foreach net $held_nets { $net setDoNotTouch 0 }
  if {$failed} { return -options $options $message }
  unset_case_analysis $static
  repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_case_analysis 0 $static
}

# Repair on the extracted wires kept choosing existing cells to size up,
# and most of those sizes had to be undone, so that a second and third
# round ended where the first began (-0.349 ns). Each new cell that drives
# a pin of a path short of the margin is therefore given the next larger
# drive of its kind first, on the extracted wires, before repair; the
# round's extraction then judges both. A larger drive is kept only where it
# raises the slack at the path's endpoint and leaves the worst slack no
# lower. Taken unchecked, three rounds brought two isolation buffers up to
# sg13g2_buf_16, and the input load of one left the SPI read crossing
# 0.24 ns short, 0.10 ns with sg13g2_buf_4.
proc size_up_new_cells {margin} {
  set db [ord::get_db]
  set seen [dict create]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst in {NULL {}}} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $::existing $name] || [dict exists $seen $name]} { continue }
      dict set seen $name 1
      lappend candidates [list $inst [$path_end pin]]
    }
  }

  # Path ends go stale once timing is updated, so the trials follow the
  # collection
  set sized 0
  foreach candidate $candidates {
    lassign $candidate inst endpoint
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} { continue }
    set larger_master NULL
    foreach larger {2 4 8 16} {
      if {$larger <= $drive} { continue }
      set larger_master [$db findMaster ${kind}_$larger]
      if {$larger_master ne "NULL"} { break }
    }
    if {$larger_master eq "NULL"} { continue }
    set own_master [$inst getMaster]
    set endpoint_slack [get_property $endpoint slack_max]
    set worst_slack [sta::worst_slack -max]
    $inst swapMaster $larger_master
    if {[get_property $endpoint slack_max] > $endpoint_slack && [sta::worst_slack -max] >= $worst_slack} {
      incr sized
    } else {
      $inst swapMaster $own_master
    }
  }
  puts "eco: $sized new cells on paths short of [format %.2f $margin] ns given a larger drive"
}

# Existing cells are held in place while new cells are legalised. Every
# net of a cell that the round added, resized or moved is routed again.
proc legalise_round {before} {
  set block [ord::get_db_block]
  set kept [settle_sizes $before]
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[$inst getMaster] eq $master && [$inst getLocation] eq $location} { continue }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      touch $net
      dict set ::round_nets [$net getName] 1
    }
  }
  puts "eco: $changed cells added, resized or moved by the round"
}

proc lock_existing {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The change's nets are unrouted while repair runs, and get their wires
# back where the round leaves them alone. On a design with every net
# routed, repair_timing switches to detailed-routing parasitics and builds
# the nets it repairs from their global routes, but the global router
# keeps the route of a net with a wire unchanged while it moves the net's
# pins to their access points (RSZ-0074 in release 1.0's second round).
# Unrouted, the nets keep their extracted parasitics and repair estimates
# from placement, as before the first route.
proc detach_change_wires {} {
  set block [ord::get_db_block]
  set detached [dict create]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    set wire [$net getWire]
    $wire detach
    dict set detached $name $wire
  }
  return $detached
}

proc attach_change_wires {detached} {
  set block [ord::get_db_block]
  dict for {name wire} $detached {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $::round_nets $name]} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
    }
  }
}

# The patch's nets get their global routes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
destroy_wires [dict keys $touched]
global_route -end_incremental
place_connect_supplies
foreach name $gate_clock_nets { [$block findNet $name] setSigType CLOCK }

estimate_parasitics -placement
read_corner_spef $closed_spef
puts [format "eco: patched, before repair, worst setup %.3f ns, worst hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# The new paths are repaired before routing with a margin for the routed
# wires that the placement model does not see.
set round_nets [dict create]
set before [inst_snapshot]
global_route -start_incremental
lock_existing
repair_round 0.4
legalise_round $before
destroy_wires [dict keys $touched]
global_route -end_incremental
place_connect_supplies
puts [format "eco: repaired on estimates, worst setup %.3f ns, worst hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rule again. Diodes are legalised with
# every other cell held, then routed, in up to three rounds.
set_routing_layers -signal Metal2-Metal5
set route_options [list -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
proc route_with_antennas {} {
  set block [ord::get_db_block]
  detailed_route {*}$::route_options
  set round 1
  while {[check_antennas] > 0 && $round <= 3} {
    set placed [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    foreach inst [$block getInsts] {
      if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
    place_connect_supplies
    detailed_route {*}$::route_options
    incr round
  }
}
route_with_antennas

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------

# The first route is extracted and each corner read as sign-off reads it.
# Where setup or hold falls short, the new paths are repaired again on
# these wires, only the nets that the round changes are routed again, and
# the result is extracted anew, for up to three rounds. Extraction runs in
# a session of its own on a checkpoint (extract_spef.tcl).
proc extract_round {tag} {
  write_db $::out_dir/eco_$tag.odb
  exec env EXTRACT_DB=$::out_dir/eco_$tag.odb EXTRACT_SPEF=$::out_dir/eco_$tag.spef \
    openroad -no_init -no_splash -exit -log $::out_dir/eco_${tag}_extract.log \
    $::flow_dir/extract_spef.tcl >@ stdout 2>@ stderr
  read_corner_spef $::out_dir/eco_$tag.spef
  file delete $::out_dir/eco_$tag.odb
  set setup [sta::worst_slack -max]
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  set hold [sta::worst_slack -min]
  set_case_analysis 0 $static
  puts [format "eco: %s extracted, worst setup %.3f ns, worst hold %.3f ns" $tag $setup $hold]
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 3
  return [list $setup $hold]
}

# Sizes are judged on the extracted wires, before the change's wires are
# detached for repair. Judged after, on placement estimates, the SPI read
# crossing read +0.144 ns to repair and -1.108 ns once routed, three rounds
# running: the patch taps the existing read decode, whose nets then carried
# up to 0.20 pF behind sg13g2_buf_1 and nor2_1 cells. Where setup is
# still missed, each data cell of a path within the drive margin also goes
# one size up in the round (setup_cells.tcl), existing cells too, which
# keep their larger size only where it fits in place (settle_sizes).
set drive_margin 0.30
set drive_cells {}
set drive_before [dict create]
proc drive_up_round {margin} {
  set snapshot [inst_snapshot]
  foreach name [setup_drive_up $margin] {
    if {![dict exists $::drive_before $name]} { dict set ::drive_before $name [dict get $snapshot $name] }
    if {$name ni $::drive_cells} { lappend ::drive_cells $name }
  }
}

lassign [extract_round route1] setup_route1 hold_route1
set setup_extracted $setup_route1
set hold_extracted  $hold_route1
set extracted_margin 0.05
set extracted_rounds 0
while {($setup_extracted < $extracted_margin || $hold_extracted < 0.0) && $extracted_rounds < 3} {
  incr extracted_rounds
  set round_nets [dict create]
  set before [inst_snapshot]
  hold_delay_cells eco_route$extracted_rounds 0.01
  global_route -start_incremental
  lock_existing
  size_up_new_cells $extracted_margin
  if {$setup_extracted < 0.0} { drive_up_round $drive_margin }
  set detached [detach_change_wires]
  repair_round $extracted_margin
  legalise_round $before
  attach_change_wires $detached
  destroy_wires [dict keys $round_nets]
  global_route -end_incremental
  place_connect_supplies
  puts "eco: [dict size $round_nets] nets routed again after repair round $extracted_rounds on extracted wires"
  route_with_antennas
  lassign [extract_round route[expr {$extracted_rounds + 1}]] setup_extracted hold_extracted
}

if {$setup_extracted < 0.0 || $hold_extracted < 0.0} {
  error [format "eco: short on the extracted wires after %d rounds, setup %.3f ns, hold %.3f ns" \
    $extracted_rounds $setup_extracted $hold_extracted]
}

# ----------------------------------------------------------------------------
# One size up on the extracted wires
# ----------------------------------------------------------------------------

# As in the closed database's own ECO, each data cell of a path still
# within 0.30 ns at any corner goes one drive strength up after the last
# setup repair (setup_cells.tcl). Without it release 1.2's late change
# kept only +0.052 ns on the SPI read crossing at sign-off; on the same
# inputs with it, 42 of 48 cells kept their larger size and the crossing
# read +0.848 ns. Existing cells stay locked, so a resized one keeps its
# place, and its larger size stays only where it fits there
# (settle_sizes); new cells make room. The faster cells shorten hold paths
# too, so hold is repaired after them.
if {$setup_extracted < $drive_margin} {
  set round_nets [dict create]
  set before [inst_snapshot]
  global_route -start_incremental
  lock_existing
  drive_up_round $drive_margin
  set detached [detach_change_wires]
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_case_analysis 0 $static
  legalise_round $before
  attach_change_wires $detached
  destroy_wires [dict keys $round_nets]
  global_route -end_incremental
  place_connect_supplies
  puts "eco: [dict size $round_nets] nets routed again after one size up"
  route_with_antennas
  lassign [extract_round sized] setup_extracted hold_extracted
  if {$setup_extracted < 0.0 || $hold_extracted < 0.0} {
    error [format "eco: short on the extracted wires after one size up, setup %.3f ns, hold %.3f ns" \
      $setup_extracted $hold_extracted]
  }
}

# Cells of the step whose larger size stayed
set drive_kept {}
foreach name $drive_cells {
  set inst [$block findInst $name]
  lassign [dict get $drive_before $name] master
  if {$inst ne "NULL" && [$inst getMaster] ne $master} {
    lappend drive_kept [list $name [$master getName] [[$inst getMaster] getName]]
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
place_connect_supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies > 0} { error "eco: $open_supplies supply pins are on no net after global_connect" }
check_placement -verbose
check_antennas -report_file $out_dir/eco_antenna.rpt

# Repair numbers its nets like its cells, and the netlist readers reject a
# net that carries an instance's name
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

# Sign-off's frozen check allows only the removed cells that its except key
# lists, and synthesis names them afresh in every closed database. The list
# is written here from the patch's remove lines, for the configuration to
# include, once the existing cells that are gone are found to be exactly
# those and no other existing cell has moved or turned.
set gone {}
set shifted {}
dict for {name place} $existing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend shifted $name
  }
}
set listed [lsort -unique $removed]
set gone   [lsort $gone]
if {$gone ne $listed} {
  set unlisted {}
  foreach name $gone {
    if {$name ni $listed} { lappend unlisted $name }
  }
  set present {}
  foreach name $listed {
    if {$name ni $gone} { lappend present $name }
  }
  error "eco: removed cells differ from the patch's remove lines,\
         [llength $unlisted] not in the patch ([lrange $unlisted 0 9]),\
         [llength $present] of the patch still present ([lrange $present 0 9])"
}
if {[llength $shifted] > 0} {
  error "eco: [llength $shifted] existing cells moved or turned ([lrange $shifted 0 9])"
}
set channel [open $out_dir/frozen_except.toml w]
puts $channel "# Cells that [file tail $patch] removes, written by flow/eco_late_change.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name $listed {
  puts $channel "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $channel "\]"
close $channel
puts "eco: [llength $listed] removed cells listed in frozen_except.toml"

# ----------------------------------------------------------------------------
# Views and report
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $out_dir/eco.odb
write_def     $out_dir/eco.def
write_verilog $out_dir/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_corner_spef $out_dir/eco.spef
set setup_after [sta::worst_slack -max]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_after  [sta::worst_slack -min]
# Slew, capacitance and fanout with the scan enable free, as mode shift has
# them, on the final extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_electrical.rpt
set electrical_lines [llength [regexp -all -inline -line {\(VIOLATED\)} [read [open $out_dir/eco_electrical.rpt]]]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set cells_added 0
set cells_resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $existing [$inst getName]] && ![string match sg13g2_fill* [$master getName]]} {
    incr cells_added
  }
  if {[dict exists $existing [$inst getName]] && [dict get $start_masters [$inst getName]] ne [$master getName]} {
    incr cells_resized
  }
}
set report [open $out_dir/eco_summary.rpt w]
puts $report "late change on [file tail $closed]"
puts $report [format "%-34s %10d" "cells added, fill excluded" $cells_added]
puts $report [format "%-34s %10d" "  of them from the patch" [llength $added]]
puts $report [format "%-34s %10d" "cells removed" [llength $removed]]
puts $report [format "%-34s %10d" "existing cells resized in place" $cells_resized]
puts $report [format "%-34s %10d" "sink pins reconnected" $sinks]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $touched]]
puts $report [format "%-34s %10.3f %10.3f" "worst setup, ns, before and after" $setup_before $setup_after]
puts $report [format "%-34s %10.3f %10.3f" "worst hold, ns, before and after" $hold_before $hold_after]
puts $report [format "%-34s %10.3f %10.3f" "setup and hold after first route, ns" $setup_route1 $hold_route1]
puts $report [format "%-34s %10d" "repair rounds on extracted wires" $extracted_rounds]
puts $report [format "%-34s %10d" "slew, cap, fanout misses, scan free" $electrical_lines]
puts $report [format "%-34s %10d %10d" "cells one size up, taken and kept" [llength $drive_cells] [llength $drive_kept]]
foreach entry $drive_kept {
  lassign $entry name from to
  set kind [expr {[dict exists $existing $name] ? "existing" : "new"}]
  puts $report [format "  %-32s %-16s %-16s %s" $name $from $to $kind]
}
close $report
puts [read [open $out_dir/eco_summary.rpt]]
route_report eco
