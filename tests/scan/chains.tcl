# ============================================================================
# chains.tcl : scan chain trace and netlist of one stitched database
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# A net that carries a port's name but is not the port's net would merge
# with the port in the written netlist and give it a second driver. Such a
# net is renamed in this copy, so the netlist keeps the database's wiring,
# and it is reported.
set strays {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend strays [list [$bterm getName] $pins]
    $net rename [$bterm getName]_stray
  }
}

# A net and an instance of one name are a redeclaration in Verilog. The net
# is renamed in this copy, and the clashes are counted.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
foreach name $clashes {
  [$block findNet $name] rename ${name}_net
}

# Cover cells (bond pads) and cells without a signal pin (supply pads,
# fillers) have no simulation model and are left out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} { continue }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0 || [string match COVER* [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc master_of {inst} { return [[$inst getMaster] getName] }

proc is_scan_flop {inst} { return [regexp {^sg13g2_sdf} [master_of $inst]] }
proc is_plain_flop {inst} { return [regexp {^sg13g2_df} [master_of $inst]] }
proc is_lockup {inst} { return [regexp {^sg13g2_dllrq} [master_of $inst]] }
proc is_buffer {inst} { return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] }
proc is_inverter {inst} { return [regexp {^sg13g2_inv} [master_of $inst]] }
proc is_clock_gate {inst} { return [regexp {^sg13g2_s?lgcp} [master_of $inst]] }

proc input_net {inst pin} { return [[$inst findITerm $pin] getNet] }

# Driver of a net: an output pin, an input port, or nothing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

# First driver above a net that is not a buffer, with the count of
# inverters passed
proc driver_through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind item
    if {$kind ne "pin"} { break }
    set inst [$item getInst]
    if {[is_buffer $inst]} {
      set net [input_net $inst A]
    } elseif {[is_inverter $inst]} {
      set net [input_net $inst A]
      incr inversions
    } else {
      break
    }
  }
  return [list $kind $item $net $inversions]
}

# Clock root: the first net above the clock pin that no buffer, inverter or
# clock gate drives
proc clock_root {inst} {
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind item
    if {$kind ne "pin"} { break }
    set driver [$item getInst]
    if {[is_buffer $driver] || [is_inverter $driver]} {
      set net [input_net $driver A]
    } elseif {[is_clock_gate $driver]} {
      set net [input_net $driver CLK]
    } else {
      break
    }
  }
  return [$net getName]
}

# Source of a flop's D input, through buffers: port, pad, tie, flop of the
# same or another clock root, or logic
proc data_source {flop} {
  lassign [driver_through_buffers [input_net $flop D]] kind item net
  if {$kind eq "port"} { return [list port [$item getName]] }
  if {$kind eq "none"} { return [list undriven [$net getName]] }
  set source [$item getInst]
  set master [master_of $source]
  if {[string match sg13g2_IOPad* $master]} { return [list pad [$source getName]] }
  if {[string match sg13g2_tie* $master]}   { return [list tie [$source getName]] }
  if {[is_scan_flop $source] || [is_plain_flop $source]} {
    if {[clock_root $source] eq [clock_root $flop]} {
      return [list flop_same_clock [$source getName]]
    }
    return [list flop_other_clock [$source getName]]
  }
  return [list logic [$source getName]]
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Walks from the net that a chain drives back to its input. Returns a dict
# with the flop count, lockups, inversions, the last flop, the block
# crossings and where the walk stopped.
proc trace_chain {net scan_enable} {
  set flops 0
  set lockups 0
  set inversions 0
  set blocks {}
  set last ""
  set bad_enable 0
  set stop ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [driver_of $net] kind item
    if {$kind eq "port"} {
      set stop "port [$item getName]"
      break
    }
    if {$kind eq "none"} {
      set stop "undriven [$net getName]"
      break
    }
    set inst   [$item getInst]
    set pin    [[$item getMTerm] getName]
    set master [master_of $inst]
    if {[is_scan_flop $inst] && $pin eq "Q"} {
      if {$last eq ""} { set last $inst }
      incr flops
      lassign [driver_through_buffers [input_net $inst SCE]] enable_kind enable_item enable_net enable_inversions
      if {$enable_net ne $scan_enable || $enable_inversions % 2} { incr bad_enable }
      set net [input_net $inst SCD]
    } elseif {[is_lockup $inst]} {
      incr lockups
      set net [input_net $inst D]
    } elseif {[is_buffer $inst]} {
      set net [input_net $inst A]
    } elseif {[is_inverter $inst]} {
      incr inversions
      set net [input_net $inst A]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      lappend blocks [list $master [$inst getName] $index $flops]
      set net [input_net $inst "scan_in\[$index\]"]
    } elseif {[string match sg13g2_IOPadIn* $master]} {
      set stop "pad [port_of_pad $inst]"
      break
    } else {
      set stop "cell [$inst getName] ($master/$pin)"
      break
    }
    if {$net eq "NULL"} {
      set stop "open input on [$inst getName]"
      break
    }
  }
  return [dict create flops $flops lockups $lockups inversions $inversions \
    blocks $blocks last $last stop $stop bad_enable $bad_enable]
}

proc port_of_pad {pad} {
  foreach bterm [[input_net $pad pad] getBTerms] {
    return [$bterm getName]
  }
  return [$pad getName]
}

proc pad_of_port {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [master_of [$iterm getInst]]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain ends of this level
# ----------------------------------------------------------------------------

# The partition has two chains, scan_in[c] to scan_out[c]. The top has
# four, from the adc_data[3:0] pads to the scan multiplexers ahead of the
# host_data[3:0] pads.
set chains {}
if {[$block findBTerm "scan_out\[0\]"] ne "NULL"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach chain {0 1} {
    lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
      [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  }
} else {
  set scan_enable [input_net [pad_of_port $block scan_en] p2c]
  foreach chain {0 1 2 3} {
    set pad [pad_of_port $block "host_data\[$chain\]"]
    lassign [driver_through_buffers [input_net $pad c2p]] kind item
    set mux [$item getInst]
    if {![string match sg13g2_mux2* [master_of $mux]]} {
      error "host_data\[$chain\] is not driven by a scan multiplexer"
    }
    lassign [driver_through_buffers [input_net $mux S]] select_kind select_item select_net
    if {$select_net ne $scan_enable} {
      error "scan multiplexer of host_data\[$chain\] is not selected by scan_en"
    }
    lappend chains [list $chain "adc_data\[$chain\]" "host_data\[$chain\]" [input_net $mux A1]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# One JSON object a line: each chain, then the totals and any stray nets
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    if {[string is integer -strict $value]} {
      lappend fields "[json_string $key]: $value"
    } else {
      lappend fields "[json_string $key]: [json_string $value]"
    }
  }
  return "{[join $fields {, }]}"
}

set channel [open $::env(SCAN_REPORT) w]
set on_chains 0
foreach entry $chains {
  lassign $entry chain input output net
  set trace [trace_chain $net $scan_enable]
  set last [dict get $trace last]
  lassign {"" "" "" ""} last_name last_root source_kind source_name
  if {$last ne ""} {
    set last_name [$last getName]
    set last_root [clock_root $last]
    lassign [data_source $last] source_kind source_name
  }
  set blocks {}
  set partition_chain -1
  foreach block_entry [dict get $trace blocks] {
    lassign $block_entry block_master block_inst index after
    lappend blocks "$block_master $block_inst chain $index after $after"
    set partition_chain $index
  }
  incr on_chains [dict get $trace flops]
  puts $channel [json_object [list kind chain chain $chain input $input output $output \
    flops [dict get $trace flops] lockups [dict get $trace lockups] \
    inversions [dict get $trace inversions] blocks [join $blocks {; }] partition_chain $partition_chain \
    stop [dict get $trace stop] bad_enable [dict get $trace bad_enable] \
    last $last_name last_root $last_root source_kind $source_kind source $source_name]]
}

# Every scan flop should be on a chain, except spares, whose clock is tied,
# and no plain flop should remain
set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [driver_through_buffers [input_net $inst CLK]] kind item
    if {$kind eq "pin" && [string match sg13g2_tie* [master_of [$item getInst]]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {[is_plain_flop $inst]} { incr plain_flops }
}
puts $channel [json_object [list kind totals scan_flops $scan_flops spare_flops $spare_flops \
  plain_flops $plain_flops on_chains $on_chains clashes [llength $clashes] \
  clash_examples [join [lrange $clashes 0 3] { }]]]
foreach stray $strays {
  puts $channel [json_object [list kind stray port [lindex $stray 0] pins [join [lindex $stray 1] { }]]]
}
close $channel
