# ============================================================================
# eco_ovr_irq.tcl : overrange interrupt from spare cells, metal only
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/pnr_libs.tcl
source $flow_dir/place_lib.tcl
source $flow_dir/route_lib.tcl
source $flow_dir/top_lib.tcl
source $flow_dir/spef_corner.tcl

set base    $::env(OVR_BASE)
set out_dir $::env(OVR_OUT)

set level_dir [file dirname $base]
top_load [file rootname [file tail $base]]
set level_dir $out_dir

# As in the late change's own ECO
set ::clock_tree_built 1
read_constraints
read_sdc $::env(OVR_SDC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {host_data[*] host_valid host_frame host_irq}]
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
place_setup

proc read_corner_spef {spef} {
  foreach name $::route_corners {
    set copy $::out_dir/[file rootname [file tail $spef]]_$name.spef
    spef_for_corner $spef $name $copy
    read_spef -corner $name $copy
  }
}

proc worst_slacks {} {
  set setup [sta::worst_slack -max]
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  set hold [sta::worst_slack -min]
  set_case_analysis 0 $static
  return [list $setup $hold]
}

read_corner_spef [file rootname $base].spef
lassign [worst_slacks] setup_before hold_before
puts [format "ovr: late change's database, worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every cell, filler and tie keeps its master, place and orientation
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}
set cells_before [cell_snapshot]

# ----------------------------------------------------------------------------
# Nets of the late change's database
# ----------------------------------------------------------------------------

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "ovr: net $name is not in the database" }
  return $net
}

proc find_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "ovr: cell $name ($master) is not in the database"
  }
  return $inst
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Each net is checked against the cell that drives it, so that a database
# other than the late change's stops the run here
proc source_net {name driver pin} {
  set net [find_net $name]
  set iterm [driver_pin $net]
  if {$iterm eq "NULL" || [[$iterm getInst] getName] ne $driver || [[$iterm getMTerm] getName] ne $pin} {
    error "ovr: net $name is not driven by $driver/$pin"
  }
  return $net
}

set status_done [source_net u_core.status_done {u_core.u_regfile.status_done$_DFFE_PN0P_} Q]
set irq_enable  [source_net u_core.ctrl_irq_en {u_core.u_regfile.ctrl_irq_en$_DFFE_PN0P_} Q]
set status_ovr  [source_net u_core.u_regfile.status_ovr {u_core.u_regfile.status_ovr$_DFFE_PN0P_} Q]
set write_bit   [source_net {u_core.reg_wr_data[7]} {u_core.u_spi.write_data\[7\]$_DFFE_PN0P_} Q]

# CTRL write strobe, low while a write to 0x01 is taken: one of the two
# fanout buffers of the decode that loads the CTRL flops
set ctrl_write_n [source_net net300 fanout300 X]

# Read decode of CTRL, shared with the read-back of bit 6, and the and4 of
# the inverted read terms of bit 7 ahead of read_hold[7]
set ctrl_read  [source_net eco_net_482 eco_tap_100 X]
set read7_low  [source_net eco_net_718 eco_25204 X]
set read7_sink [[find_cell eco_25267 sg13g2_a22oi_1] findITerm B1]
if {[$read7_sink getNet] ne $read7_low} { error "ovr: eco_25267/B1 is not on eco_net_718" }

# The old AND of host_irq's level, with the host slot folded in
set irq_gate [find_cell _32255_ sg13g2_nand3_1]
if {[[$irq_gate findITerm B] getNet] ne $irq_enable || [[$irq_gate findITerm C] getNet] ne $status_done} {
  error "ovr: _32255_ does not take IRQ_EN and DONE"
}

# ----------------------------------------------------------------------------
# Spare cells of the bank
# ----------------------------------------------------------------------------

# The channel's corridor bank at (1,040, 1,425) um lies 510 to 760 um west
# of the register file and host_irq's register, closer than the east
# strip's (590 to 840 um), and its nets to the SPI block are the shortest.
set bank channel_corridor

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

set taken [dict create]
proc spare {master} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${::bank}_${master}_(\\d+)$" [$inst getName] -> index] &&
        ![dict exists $::taken [$inst getName]] && [spare_free $inst]} {
      lappend candidates [list $index $inst]
    }
  }
  if {[llength $candidates] == 0} { error "ovr: no free $master in bank $::bank" }
  set inst [lindex [lsort -integer -index 0 $candidates] 0 1]
  dict set ::taken [$inst getName] 1
  return $inst
}

# ----------------------------------------------------------------------------
# Clock leaf, reset and scan position of the spare flop
# ----------------------------------------------------------------------------

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [inst_xy $a] ax ay
  lassign [inst_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

set flop [spare sg13g2_sdfrbpq_1]

# Chain pairs A -> B with both flops on one core clock leaf of at most seven
# sinks, B's scan input straight from A's Q, and room on B's reset and
# scan enable nets: the nearest pair to the spare flop is taken.
set best ""
set best_distance 1e30
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
  }
  if {[llength $sinks] > 7} { continue }
  foreach sink $sinks {
    if {![string match sg13g2_sdf* [[$sink getMaster] getName]]} { continue }
    set scan_net [[$sink findITerm SCD] getNet]
    set scan_driver [driver_pin $scan_net]
    if {$scan_driver eq "NULL" || [lsearch -exact $sinks [$scan_driver getInst]] < 0} { continue }
    if {[loads_of [[$sink findITerm RESET_B] getNet]] > 7 || [loads_of [[$sink findITerm SCE] getNet]] > 7} {
      continue
    }
    set here [distance $flop $sink]
    if {$here < $best_distance} {
      set best [list $net [$scan_driver getInst] $sink]
      set best_distance $here
    }
  }
}
if {$best eq ""} { error "ovr: no clock leaf of seven sinks or fewer with a chain pair" }
lassign $best leaf chain_from chain_to
puts [format "ovr: spare flop %s on %s, chained between %s and %s, %.1f um away" \
  [$flop getName] [$leaf getName] [$chain_from getName] [$chain_to getName] [expr {$best_distance / double($dbu)}]]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

set reconnected 0
# Spare gates are dont_touch, which odb enforces on their pins too
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ovr: [$inst getName] has no pin $pin" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
  incr ::reconnected
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "ovr: net $name exists already" }
  return [odb::dbNet_create $block $name]
}

global_route -start_incremental

# OVR_IRQ_EN register: CTRL bit 7 through a mux on the CTRL write strobe
set enable      [new_net u_core.ctrl_ovr_irq_en]
set enable_next [new_net ovr_irq_en_next]
set enable_mux  [spare sg13g2_mux2_1]
join_pin $enable_mux A0 $write_bit
join_pin $enable_mux A1 $enable
join_pin $enable_mux S  $ctrl_write_n
join_pin $enable_mux X  $enable_next
join_pin $flop D   $enable_next
join_pin $flop Q   $enable
join_pin $flop CLK $leaf
join_pin $flop RESET_B [[$chain_to findITerm RESET_B] getNet]
join_pin $flop SCE     [[$chain_to findITerm SCE] getNet]

# Scan: A -> spare flop -> B
set chain_net [[$chain_to findITerm SCD] getNet]
join_pin $flop SCD $chain_net
join_pin $chain_to SCD $enable

# host_irq level: NAND of the two causes, into both free inputs of the old
# AND, whose third input keeps the host slot
set done_term  [new_net ovr_irq_done_n]
set ovr_term   [new_net ovr_irq_ovr_n]
set irq_level  [new_net ovr_irq_level]
set done_nand  [spare sg13g2_nand2_1]
set ovr_nand   [spare sg13g2_nand2_1]
set level_nand [spare sg13g2_nand2_1]
join_pin $done_nand A $status_done
join_pin $done_nand B $irq_enable
join_pin $done_nand Y $done_term
join_pin $ovr_nand A $status_ovr
join_pin $ovr_nand B $enable
join_pin $ovr_nand Y $ovr_term
join_pin $level_nand A $done_term
join_pin $level_nand B $ovr_term
join_pin $level_nand Y $irq_level
join_pin $irq_gate B $irq_level
join_pin $irq_gate C $irq_level

# CTRL read-back: bit 7's inverted read terms lose a term while CTRL is
# addressed and OVR_IRQ_EN is set
set read7_high   [new_net ovr_read7_high]
set read7_joined [new_net ovr_read7_low]
set read_inv     [spare sg13g2_inv_1]
set read_gate    [spare sg13g2_a21oi_1]
join_pin $read_inv A $read7_low
join_pin $read_inv Y $read7_high
join_pin $read_gate A1 $ctrl_read
join_pin $read_gate A2 $enable
join_pin $read_gate B1 $read7_high
join_pin $read_gate Y  $read7_joined
$read7_sink disconnect
touch $read7_low
$read7_sink connect $read7_joined
incr reconnected
puts "ovr: [dict size $taken] spare cells of bank $bank used, $reconnected pins reconnected"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

destroy_wires [dict keys $touched]
global_route -end_incremental
estimate_parasitics -global_routing
read_corner_spef [file rootname $base].spef
lassign [worst_slacks] setup_global hold_global
puts [format "ovr: global route, worst setup %.3f ns, worst hold %.3f ns" $setup_global $hold_global]

set_routing_layers -signal Metal2-Metal5
set route_options [list -output_drc $out_dir/ovr_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# No diode may be added, so a long new net that breaks the antenna rule
# gets more gate area instead: both inputs of a free spare nand2 of the
# bank, whose output stays open. Up to three rounds.
proc antenna_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name] && $name ni $names} { lappend names $name }
  }
  close $channel
  return $names
}

set antenna_loads {}
set antenna_rounds 0
while {[set antennas [check_antennas -report_file $out_dir/ovr_antenna.rpt]] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set rerouted {}
  global_route -start_incremental
  foreach name [antenna_nets $out_dir/ovr_antenna.rpt] {
    if {![dict exists $touched $name]} { error "ovr: antenna violation on $name, which the change left alone" }
    set net [find_net $name]
    set load [spare sg13g2_nand2_1]
    foreach pin {A B} { lappend rerouted [[[$load findITerm $pin] getNet] getName] }
    join_pin $load A $net
    join_pin $load B $net
    lappend antenna_loads "[$load getName] on $name"
    lappend rerouted $name
  }
  destroy_wires [lsort -unique $rerouted]
  global_route -end_incremental
  detailed_route {*}$route_options
  puts "ovr: antenna round $antenna_rounds, [llength $rerouted] nets routed again"
}
if {$antennas > 0} { error "ovr: $antennas antenna violations after $antenna_rounds rounds" }

# Repair numbers its nets like its cells, and the netlist readers reject a
# net that carries an instance's name
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# ----------------------------------------------------------------------------
# Views and report
# ----------------------------------------------------------------------------

write_db      $out_dir/ovr.odb
write_def     $out_dir/ovr.def
write_verilog $out_dir/ovr.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/ovr.spef
read_corner_spef $out_dir/ovr.spef
lassign [worst_slacks] setup_after hold_after

set cells_after [cell_snapshot]
set changed {}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} { lappend changed $name }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before] + [llength $changed]}]

set report [open $out_dir/ovr_summary.rpt w]
puts $report "overrange interrupt on [file tail $base], bank $bank"
puts $report [format "%-34s %10d" "cells changed, added or removed" [llength $changed]]
puts $report [format "%-34s %10d" "spare cells used" [dict size $taken]]
puts $report [format "%-34s %10d" "pins reconnected" $reconnected]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $touched]]
puts $report [format "%-34s %10d" "antenna violations" $antennas]
puts $report [format "%-34s %10d" "antenna rounds" $antenna_rounds]
puts $report [format "%-34s %10.3f %10.3f" "worst setup, ns, before and after" $setup_before $setup_after]
puts $report [format "%-34s %10.3f %10.3f" "worst hold, ns, before and after" $hold_before $hold_after]
puts $report [format "%-34s %10.3f %10.3f" "setup and hold at global route, ns" $setup_global $hold_global]
puts $report "spare flop [$flop getName] on [$leaf getName] between [$chain_from getName] and [$chain_to getName]"
foreach name [lsort [dict keys $taken]] {
  puts $report "used $name"
}
foreach entry $antenna_loads {
  puts $report "antenna load $entry"
}
foreach name $changed {
  puts $report "changed $name"
}
close $report
puts [read [open $out_dir/ovr_summary.rpt]]
route_report ovr
if {[llength $changed] > 0} { error "ovr: [llength $changed] cells changed, added or removed" }
