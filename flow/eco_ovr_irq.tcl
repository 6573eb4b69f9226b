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

# OVR_LOOKUP_ONLY=1 prints what the change would tap and stops
set lookup_only [expr {[info exists ::env(OVR_LOOKUP_ONLY)] && $::env(OVR_LOOKUP_ONLY) eq "1"}]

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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ovr: [$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "ovr: net $name is not in the database" }
  return $net
}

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

set flop [spare sg13g2_sdfrbpq_1]

# ----------------------------------------------------------------------------
# Logic by function
# ----------------------------------------------------------------------------

# Each synthesis and repair numbers nets and cells afresh, so every object
# that the change taps is found by what it does, from the Liberty functions
# of the cells around its registers. A lookup that finds nothing, or more
# than one object, stops the run.

# Liberty function of an output pin as Tcl code, and its kind
set functions [dict create]
proc output_function {master pin} {
  set key $master/$pin
  if {[dict exists $::functions $key]} { return [dict get $::functions $key] }
  set text ""
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL"} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "NULL"} { set text [string map {" " ""} [$port function]] }
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $text]]
  set master_object [[ord::get_db] findMaster $master]
  set result {}
  if {$text ne "" && $master_object ne "NULL"} {
    set result [dict create text $text inputs $inputs]
    foreach input $inputs {
      if {$input eq $pin || [$master_object findMTerm $input] eq "NULL"} { set result {} }
    }
  }
  if {$result ne ""} {
    set code [string map {! ~ * & + |} $text]
    regsub -all {[A-Za-z_]\w*} $code {$in(&)} code
    regsub -all {\m1\M} $code {-1} code
    if {![regexp {^[$A-Za-z0-9_()~&|^-]+$} $code]} { error "ovr: Liberty function $text of $master/$pin not understood" }
    dict set result code "($code) & \$mask"
    if {[llength $inputs] == 1 && $text eq $inputs} {
      dict set result kind buffer
    } elseif {[llength $inputs] == 1 && $text in [list !$inputs !($inputs)]} {
      dict set result kind inverter
    } else {
      dict set result kind gate
    }
  }
  dict set ::functions $key $result
  return $result
}

# Combinational driver of a net
set gates [dict create]
proc gate_of {net} {
  if {[dict exists $::gates $net]} { return [dict get $::gates $net] }
  set gate {}
  set driver [driver_pin $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set function [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    if {$function ne ""} {
      set inputs {}
      foreach pin [dict get $function inputs] {
        set iterm [$inst findITerm $pin]
        lappend inputs $pin [pin_net $inst $pin] $iterm
      }
      set gate [list [dict get $function code] [dict get $function kind] $inst $inputs]
    }
  }
  dict set ::gates $net $gate
  return $gate
}

# Cone behind a net, inputs first
proc cone {net} {
  set order {}
  set starts {}
  set seen [dict create]
  set stack [list $net 0]
  while {[llength $stack] > 0} {
    lassign [lrange $stack end-1 end] current expanded
    set stack [lreplace $stack[set stack {}] end-1 end]
    if {$expanded} {
      lappend order $current
      continue
    }
    if {[dict exists $seen $current]} { continue }
    dict set seen $current 1
    set gate [gate_of $current]
    if {$gate eq ""} {
      lappend starts $current
      continue
    }
    lappend stack $current 1
    foreach {pin input iterm} [lindex $gate 3] { lappend stack $input 0 }
  }
  return [list $order $starts]
}

# Root through buffers and inverters
proc root_of {net} {
  set inverted 0
  while {[set gate [gate_of $net]] ne "" && [lindex $gate 1] ne "gate"} {
    if {[lindex $gate 1] eq "inverter"} { set inverted [expr {!$inverted}] }
    set net [lindex $gate 3 1]
  }
  return [list $net $inverted]
}

# Buffered and inverted copies of a net
proc copies_of {net} {
  set copies [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [set copy [$output getNet]] eq "NULL"} { continue }
        set gate [gate_of $copy]
        if {$gate eq "" || [lindex $gate 1] eq "gate" || [dict exists $copies $copy]} { continue }
        dict set copies $copy [expr {[dict get $copies $current] ^ ([lindex $gate 1] eq "inverter")}]
        lappend queue $copy
      }
    }
  }
  return $copies
}

# Flop, macro and port pins that a net reaches
proc sinks_of {net} {
  set sinks {}
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set passed 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set next [$output getNet]] eq "NULL" || [gate_of $next] eq ""} { continue }
        set passed 1
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
      if {!$passed} { lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$current getBTerms] { lappend sinks [$bterm getName] }
  }
  return [lsort -unique $sinks]
}

# Each bit is one pattern. A start net keeps its random value in every
# evaluation, so that two evaluations compare like with like.
set width 2048
set mask  [expr {(1 << $width) - 1}]
expr {srand(1)}
set start_values [dict create]

proc random_value {} {
  set value 0
  for {set chunk 0} {$chunk < $::width / 16} {incr chunk} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

# Net values of a cone, with nets or single pins held
proc evaluate {order fixed} {
  set mask $::mask
  set values $fixed
  foreach net $order {
    if {[dict exists $values $net]} { continue }
    lassign [gate_of $net] code kind inst inputs
    foreach {pin input iterm} $inputs {
      if {[dict exists $values $iterm]} {
        set in($pin) [dict get $values $iterm]
        continue
      }
      if {![dict exists $values $input]} {
        if {![dict exists $::start_values $input]} { dict set ::start_values $input [random_value] }
        dict set values $input [dict get $::start_values $input]
      }
      set in($pin) [dict get $values $input]
    }
    dict set values $net [expr $code]
  }
  return $values
}

proc level {value} {
  return [expr {$value ? $::mask : 0}]
}

# One cell over given pin patterns
proc cell_value {code pin_values bits} {
  set mask [expr {(1 << $bits) - 1}]
  array set in $pin_values
  return [expr $code]
}

proc common {list others} {
  set kept [dict create]
  foreach item $others { dict set kept $item 1 }
  return [lmap item $list { if {[dict exists $kept $item]} { set item } else { continue } }]
}

# Net and driver, for the log
proc describe {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} { return [$net getName] }
  set inst [$driver getInst]
  return "[$net getName] ([[$inst getMaster] getName] [$inst getName]/[[$driver getMTerm] getName])"
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Flops by RTL register name, without the suffix after '$'
set flop_masters [dict create]
proc flop_master {master} {
  if {![dict exists $::flop_masters $master]} {
    set cell [sta::find_liberty_cell $master]
    set flop 0
    if {$cell ne "NULL"} {
      set q [$cell find_liberty_port Q]
      set flop [expr {$q ne "NULL" && [$q function] eq "IQ" && [$cell find_liberty_port CLK] ne "NULL"}]
    }
    dict set ::flop_masters $master $flop
  }
  return [dict get $::flop_masters $master]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[flop_master [[$inst getMaster] getName]]} {
    dict lappend flops [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::flops $name]} { error "ovr: no flop holds register $name" }
  set found [dict get $::flops $name]
  if {[llength $found] != 1} { error "ovr: [llength $found] flops hold register $name" }
  return [lindex $found 0]
}

proc register_q {name} {
  return [pin_net [register $name] Q]
}

set status_done [register_q u_core.u_regfile.status_done]
set irq_enable  [register_q u_core.u_regfile.ctrl_irq_en]
set status_ovr  [register_q u_core.u_regfile.status_ovr]
set write_bit   [register_q {u_core.u_spi.write_data[7]}]
foreach name {u_core.u_regfile.status_done u_core.u_regfile.ctrl_irq_en u_core.u_regfile.status_ovr
              {u_core.u_spi.write_data[7]}} {
  set inst [register $name]
  puts "ovr: register $name: [$inst getName] ([[$inst getMaster] getName]), Q on [[pin_net $inst Q] getName]"
}

# ----------------------------------------------------------------------------
# CTRL write select
# ----------------------------------------------------------------------------

# The select is the net, up to buffers and inverters, at whose one level
# every CTRL flop takes its write data bit and at the other holds. A field
# that resets to 1 is stored inverted and takes the bit's complement.
set ctrl_bits {ctrl_continuous 1 ctrl_tx_en 2 ctrl_mon_en 3 ctrl_map_en 4 ctrl_tpl_update_en 5 ctrl_irq_en 6}
set ctrl_cones {}
set ctrl_logic [dict create]
set candidates {}
foreach {field bit} $ctrl_bits {
  set ctrl_flop [register u_core.u_regfile.$field]
  set q    [pin_net $ctrl_flop Q]
  set data [register_q "u_core.u_spi.write_data\[$bit\]"]
  set d    [pin_net $ctrl_flop D]
  lassign [cone $d] order starts
  if {$q ni $starts || $data ni $starts} {
    error "ovr: the input logic of $field does not take both its own output and write_data\[$bit\]"
  }
  lappend ctrl_cones [list $field $order $q $data $d]
  set roots {}
  foreach net [concat $order $starts] {
    if {$net ni [list $q $data]} { lappend roots [lindex [root_of $net] 0] }
  }
  foreach net $order { dict set ctrl_logic $net 1 }
  set candidates [expr {[llength $ctrl_cones] == 1 ? [lsort -unique $roots] : [common $candidates $roots]}]
}

set selects {}
foreach candidate $candidates {
  set write_level ""
  foreach entry $ctrl_cones {
    lassign $entry field order q data d
    set holds {}
    set writes {}
    foreach value {0 1} {
      set values [evaluate $order [dict create $candidate [level $value]]]
      if {[dict get $values $d] == [dict get $values $q]} { lappend holds $value }
      if {[dict get $values $d] in [list [dict get $values $data] [expr {[dict get $values $data] ^ $::mask}]]} {
        lappend writes $value
      }
    }
    if {[llength $holds] != 1 || [llength $writes] != 1 || $holds eq $writes ||
        ($write_level ne "" && $writes != $write_level)} {
      set write_level ""
      break
    }
    set write_level $writes
  }
  if {$write_level ne ""} { lappend selects [list $candidate $write_level] }
}
if {[llength $selects] != 1} {
  error "ovr: [llength $selects] nets act as the CTRL write select\
    ([join [lmap entry $selects { [lindex $entry 0] getName }] {, }])"
}
lassign [lindex $selects 0] select_root select_level

# The tap is the copy of the select, among those that reach the CTRL flops'
# input logic directly, with the fewest loads, so that its one more load
# stays within the kit's fanout limit of 8
set taps {}
dict for {net inverted} [copies_of $select_root] {
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [dict exists $ctrl_logic [$output getNet]] &&
          [lindex [gate_of [$output getNet]] 1] eq "gate"} { set direct 1 }
    }
  }
  if {$direct} { lappend taps [list [loads_of $net] [distance $flop [[driver_pin $net] getInst]] $net $inverted] }
}
if {[llength $taps] == 0} { error "ovr: no copy of the CTRL write select [$select_root getName] reaches the CTRL flops" }
set taps [lsort -integer -index 1 $taps]
set taps [lsort -integer -index 0 $taps]
lassign [lindex $taps 0] loads tap_distance ctrl_write write_inverted
if {$loads > 7} { error "ovr: every copy of the CTRL write select has 8 loads or more" }
set write_active [expr {$select_level ^ $write_inverted}]
puts "ovr: CTRL write select: [describe $select_root], writes when [expr {$select_level ? "high" : "low"}]"
puts "ovr: CTRL write tap: [describe $ctrl_write], $loads loads, writes when [expr {$write_active ? "high" : "low"}]\
  (copies reaching the CTRL flops: [join [lmap tap $taps { format "%s %d loads" [[lindex $tap 2] getName] [lindex $tap 0] }] {, }])"

# ----------------------------------------------------------------------------
# CTRL read decode
# ----------------------------------------------------------------------------

# Read address patterns, every address against random other values
set address_values [dict create]
for {set bit 0} {$bit < 7} {incr bit} {
  set bits ""
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    append bits [expr {(($index % 128) >> $bit) & 1}]
  }
  dict set address_values [register_q "u_core.u_spi.read_addr\[$bit\]"] [expr "0b$bits"]
}
set ctrl_address 1
set bits ""
for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
  append bits [expr {$index % 128 == $ctrl_address}]
}
set ctrl_pattern [expr "0b$bits"]

# The decode that the read-back of IRQ_EN (bit 6) takes beside it, high
# exactly while read_addr is CTRL's
set irq_copies [copies_of $irq_enable]
lassign [cone [pin_net [register {u_core.u_spi.read_hold[6]}] D]] order6 starts6
set decodes {}
set decodes_low {}
foreach net $order6 {
  set inputs [lindex [gate_of $net] 3]
  set beside 0
  foreach {pin input iterm} $inputs {
    if {[dict exists $irq_copies $input]} { set beside 1 }
  }
  if {!$beside} { continue }
  foreach {pin input iterm} $inputs {
    if {[dict exists $irq_copies $input] || [gate_of $input] eq "" || $input in [concat $decodes $decodes_low]} {
      continue
    }
    set value [dict get [evaluate [lindex [cone $input] 0] $address_values] $input]
    if {$value == $ctrl_pattern} {
      lappend decodes $input
    } elseif {$value == ($ctrl_pattern ^ $mask)} {
      lappend decodes_low $input
    }
  }
}
if {[llength $decodes] != 1} {
  error "ovr: [llength $decodes] nets beside IRQ_EN's read-back decode CTRL's address high\
    ([join [lmap net [concat $decodes $decodes_low] { $net getName }] {, }])"
}
set ctrl_read [lindex $decodes 0]
puts "ovr: CTRL read decode: [describe $ctrl_read], high for read_addr 0x01 alone, [loads_of $ctrl_read] loads"

# ----------------------------------------------------------------------------
# Bit 7 read term
# ----------------------------------------------------------------------------

# read_hold's load enable, as the gate-level check finds it: the net, up to
# buffers and inverters, in the input logic of every read_hold flop that
# holds each at one level and at the other leaves none a function of its
# own output. A read_hold that loads on a gated clock has none.
set holds {}
set enable_candidates {}
set hold_outputs {}
foreach bit {7 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15} {
  set hold_flop [register "u_core.u_spi.read_hold\[$bit\]"]
  set q [pin_net $hold_flop Q]
  set d [pin_net $hold_flop D]
  lassign [cone $d] order starts
  lappend holds [list $bit $order $q $d]
  lappend hold_outputs $q
  set roots [lsort -unique [lmap net [concat $order $starts] { lindex [root_of $net] 0 }]]
  set enable_candidates [expr {[llength $holds] == 1 ? $roots : [common $enable_candidates $roots]}]
}

set enables {}
foreach candidate $enable_candidates {
  if {$candidate in $hold_outputs} { continue }
  set hold_level ""
  foreach entry $holds {
    lassign $entry bit order q d
    set holding {}
    foreach value {0 1} {
      set values [evaluate $order [dict create $candidate [level $value]]]
      if {[dict get $values $d] == [dict get $values $q]} { lappend holding $value }
    }
    if {[llength $holding] != 1 || ($hold_level ne "" && $holding != $hold_level)} {
      set hold_level ""
      break
    }
    set load_level [expr {!$holding}]
    set low  [dict get [evaluate $order [dict create $candidate [level $load_level] $q 0]] $d]
    set high [dict get [evaluate $order [dict create $candidate [level $load_level] $q $mask]] $d]
    if {$low != $high} {
      set hold_level ""
      break
    }
    set hold_level $holding
  }
  if {$hold_level ne ""} { lappend enables [list $candidate [expr {!$hold_level}]] }
}

set hold7 [register {u_core.u_spi.read_hold[7]}]
set q7    [pin_net $hold7 Q]
set d7    [pin_net $hold7 D]
lassign [cone $d7] order7 starts7
if {[llength $enables] > 1} {
  error "ovr: [llength $enables] nets act as read_hold's load enable\
    ([join [lmap entry $enables { [lindex $entry 0] getName }] {, }])"
}
if {[llength $enables] == 0 && $q7 in $starts7} {
  error "ovr: read_hold\[7\] takes its own output but no load enable is found"
}
set loading [dict create]
set holding ""
if {[llength $enables] == 1} {
  lassign [lindex $enables 0] hold_enable load_level
  set loading [dict create $hold_enable [level $load_level]]
  set holding [dict create $hold_enable [level [expr {!$load_level}]]]
  puts "ovr: read_hold load enable: [describe $hold_enable], loads when [expr {$load_level ? "high" : "low"}]"
} else {
  puts "ovr: read_hold loads on every edge of its clock"
}

# CTRL reads 0 in bit 7 before the change
set values [evaluate $order7 [dict merge $address_values $loading]]
if {([dict get $values $d7] & $ctrl_pattern) != 0} {
  error "ovr: read_hold\[7\] already loads a 1 from CTRL"
}

# The term is the one pin where the read data of bit 7 meets its own output
# or the load enable, at which one level makes read_hold[7] load a 1
set hold_side [dict create $d7 1]
foreach start [concat [list $q7] [expr {$holding eq "" ? {} : [dict keys $holding]}]] { dict set hold_side $start 1 }
foreach net $order7 {
  foreach {pin input iterm} [lindex [gate_of $net] 3] {
    if {[dict exists $hold_side $input]} { dict set hold_side $net 1 }
  }
}
set terms {}
foreach net $order7 {
  if {![dict exists $hold_side $net]} { continue }
  foreach {pin input iterm} [lindex [gate_of $net] 3] {
    if {[dict exists $hold_side $input]} { continue }
    foreach value {0 1} {
      set loaded [dict get [evaluate $order7 [dict merge $loading [dict create $iterm [level $value]]]] $d7]
      if {$loaded != $mask} { continue }
      if {$holding ne ""} {
        set values [evaluate $order7 [dict merge $holding [dict create $iterm [level $value]]]]
        if {[dict get $values $d7] != [dict get $values $q7]} { continue }
      }
      lappend terms [list $iterm $value]
    }
  }
}
# Several inputs of one gate may each load a 1 alone (a nor of read terms,
# as the late change's read decode gives): they are alternatives, and the
# one with the most setup slack on the placement's estimate takes the term.
set term_cells [lsort -unique [lmap entry $terms { [[lindex $entry 0] getInst] getName }]]
if {[llength $terms] > 1 && [llength $term_cells] == 1} {
  estimate_parasitics -placement
  set ranked {}
  foreach entry $terms {
    set iterm [lindex $entry 0]
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "ovr: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend ranked [list [get_property $pin slack_max] $entry]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  puts "ovr: [llength $terms] inputs of [lindex $term_cells 0] each load a 1 alone; setup slack\
    [join [lmap item $ranked { format "%s %.3f" [[[lindex $item 1 0] getMTerm] getName] [lindex $item 0] }] {, }]"
  set terms [list [lindex $ranked 0 1]]
}
if {[llength $terms] != 1} {
  error "ovr: [llength $terms] pins take bit 7's read term ahead of read_hold\[7\]\
    ([join [lmap entry $terms { format %s/%s [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] }] {, }])"
}
lassign [lindex $terms 0] read7_sink read7_active
set read7_term [$read7_sink getNet]
set read7_cell [$read7_sink getInst]
foreach output [$read7_cell getITerms] {
  if {[$output isOutputSignal] && [set sinks [sinks_of [$output getNet]]] ne [list [$hold7 getName]/D]} {
    error "ovr: [$read7_cell getName] reaches [join $sinks {, }] besides read_hold\[7\]"
  }
}
puts "ovr: bit 7 read term: [describe $read7_term] into [$read7_cell getName]/[[$read7_sink getMTerm] getName]\
  ([[$read7_cell getMaster] getName]), [expr {$read7_active ? "high" : "low"}] loads a 1"

# ----------------------------------------------------------------------------
# host_irq level
# ----------------------------------------------------------------------------

# host_irq's register
set net [[$block findBTerm host_irq] getNet]
while {[set gate [gate_of $net]] ne "" && [lindex $gate 1] eq "buffer"} { set net [lindex $gate 3 1] }
set irq_driver [driver_pin $net]
if {$irq_driver eq "NULL" || ![flop_master [[[$irq_driver getInst] getMaster] getName]]} {
  error "ovr: host_irq is not driven by a flop through buffers"
}
set irq_flop [$irq_driver getInst]
lassign [cone [pin_net $irq_flop D]] order_irq starts_irq

# The one cell of its input logic that takes DONE and IRQ_EN, and in which
# they act only as their AND, so that both pins can take the new level
set done_copies [dict filter [copies_of $status_done] value 0]
set enable_copies [dict filter $irq_copies value 0]
set irq_gates {}
foreach net $order_irq {
  lassign [gate_of $net] code kind inst inputs
  set done_pins {}
  set enable_pins {}
  foreach {pin input iterm} $inputs {
    if {[dict exists $done_copies $input]} { lappend done_pins $pin }
    if {[dict exists $enable_copies $input]} { lappend enable_pins $pin }
  }
  if {[llength $done_pins] > 0 && [llength $enable_pins] > 0} {
    lappend irq_gates [list $inst $net $done_pins $enable_pins $code $inputs]
  }
}
if {[llength $irq_gates] != 1} {
  error "ovr: [llength $irq_gates] cells ahead of [$irq_flop getName] take DONE and IRQ_EN\
    ([join [lmap entry $irq_gates { [lindex $entry 0] getName }] {, }])"
}
lassign [lindex $irq_gates 0] irq_gate irq_net done_pins enable_pins code inputs
if {[llength $done_pins] != 1 || [llength $enable_pins] != 1} {
  error "ovr: [$irq_gate getName] takes DONE on [join $done_pins {, }] and IRQ_EN on [join $enable_pins {, }]"
}
set done_pin   [lindex $done_pins 0]
set enable_pin [lindex $enable_pins 0]

# Both pins apart and on their AND, over every pattern
set count [expr {1 << ([llength $inputs] / 3)}]
set pin_values [dict create]
set position 0
foreach {pin input iterm} $inputs {
  set bits ""
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    append bits [expr {($index >> $position) & 1}]
  }
  dict set pin_values $pin [expr "0b$bits"]
  incr position
}
set apart [cell_value $code $pin_values $count]
set level_value [expr {[dict get $pin_values $done_pin] & [dict get $pin_values $enable_pin]}]
dict set pin_values $done_pin $level_value
dict set pin_values $enable_pin $level_value
if {$apart != [cell_value $code $pin_values $count]} {
  error "ovr: [$irq_gate getName] does not take DONE and IRQ_EN as their AND alone"
}
puts "ovr: host_irq level: [$irq_gate getName] ([[$irq_gate getMaster] getName]), DONE on $done_pin, IRQ_EN on $enable_pin,\
  ahead of [$irq_flop getName]"

# ----------------------------------------------------------------------------
# Clock leaf, reset and scan position of the spare flop
# ----------------------------------------------------------------------------

# A leaf counts when buffers alone, or inverters in pairs, carry the core
# clock to it from its port, so that no clock gate lies on the way
set clock_port [get_full_name [get_property [get_clocks core_clk] sources]]
set clock_sources [dict create]
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} { return [dict get $::clock_sources $net] }
  set source ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set source [list port [[lindex $bterms 0] getName] 0]
  } else {
    set gate [gate_of $net]
    if {$gate ne "" && [lindex $gate 1] ne "gate"} {
      lassign [clock_source [lindex $gate 3 1]] kind name inverted
      set source [list $kind $name [expr {$inverted ^ ([lindex $gate 1] eq "inverter")}]]
    } else {
      set driver [driver_pin $net]
      set source [list cell [expr {$driver eq "NULL" ? "no driver" : [[[$driver getInst] getMaster] getName]}] 0]
    }
  }
  dict set ::clock_sources $net $source
  return $source
}

# Chain pairs A -> B with B on such a leaf of at most seven sinks, B's scan
# input from the Q of a flop A through buffers or delay cells alone, and
# room on B's reset and scan enable nets: the pair whose B is nearest to
# the spare flop is taken, and the spare flop goes between A and B on B's
# leaf, so that the link from A keeps the clock skew that it had to B. A B
# farther than 270 um stops the run, so that the clock stub stays short
# (the design review, case M2, whose 740 um stub of about 1.8 kohm and
# 107 fF scales to about 0.65 kohm and 38 fF, some 12 ps of RC). Release
# 1.2's pair stood 30 um away; in release 1.3 the clock gates leave few
# ungated leaves, and on a later build the nearest stood 262 um away.
set leaf_reach 270
set leaves [dict create]
dict for {name instances} $flops {
  foreach inst $instances {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict set leaves $net 1 }
  }
}
set best ""
set best_distance 1e30
set refused [dict create]
foreach net [dict keys $leaves] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
  }
  if {[llength $sinks] > 7} { continue }
  lassign [clock_source $net] kind name inverted
  if {$kind ne "port" || $name ne $clock_port || $inverted} {
    dict incr refused [expr {$inverted ? "inverted" : "behind $name"}]
    continue
  }
  foreach sink $sinks {
    if {[$sink findITerm SCD] eq "NULL" || [$sink findITerm SCE] eq "NULL"} { continue }
    set scan_driver [driver_pin [pin_net $sink SCD]]
    for {set depth 0} {$depth < 8 && $scan_driver ne "NULL"} {incr depth} {
      set master [[[$scan_driver getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} { break }
      set scan_driver [driver_pin [pin_net [$scan_driver getInst] A]]
    }
    if {$scan_driver eq "NULL" || [[$scan_driver getMTerm] getName] ne "Q" ||
        ![string match sg13g2_sdf* [[[$scan_driver getInst] getMaster] getName]]} { continue }
    if {[loads_of [pin_net $sink RESET_B]] > 7 || [loads_of [pin_net $sink SCE]] > 7} { continue }
    set here [distance $flop $sink]
    if {$here < $best_distance} {
      set best [list $net [$scan_driver getInst] $sink]
      set best_distance $here
    }
  }
}
set refused [join [lmap {reason count} $refused { format "%d %s" $count $reason }] {, }]
puts "ovr: leaves of seven sinks or fewer off the core clock's ungated tree: [expr {$refused eq "" ? "none" : $refused}]"
if {$best eq ""} { error "ovr: no ungated clock leaf of seven sinks or fewer with a chain link into it" }
lassign $best leaf chain_from chain_to
set best_distance [expr {$best_distance / double($dbu)}]
if {$best_distance > $leaf_reach} {
  error [format "ovr: the nearest ungated leaf with a chain link into it, %s, is %.1f um from the spare flop" \
    [$leaf getName] $best_distance]
}
puts [format "ovr: spare flop %s on %s, chained between %s and %s, %.1f um away" \
  [$flop getName] [$leaf getName] [$chain_from getName] [$chain_to getName] $best_distance]

if {$lookup_only} { exit }

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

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

# The late change's database must meet the antenna rule, so that a later
# violation comes from this change's routing
set base_antennas [check_antennas -report_file $out_dir/ovr_base_antenna.rpt]
if {$base_antennas > 0} { error "ovr: the late change's database has $base_antennas antenna violations" }

global_route -start_incremental

# OVR_IRQ_EN register: CTRL bit 7 through a mux on the CTRL write select.
# The spare flop's clock is never gated, so the mux alone holds it between
# CTRL writes.
set enable      [new_net u_core.ctrl_ovr_irq_en]
set enable_next [new_net ovr_irq_en_next]
set enable_mux  [spare sg13g2_mux2_1]
join_pin $enable_mux [expr {$write_active ? "A1" : "A0"}] $write_bit
join_pin $enable_mux [expr {$write_active ? "A0" : "A1"}] $enable
join_pin $enable_mux S  $ctrl_write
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

# host_irq level: NAND of the two causes, into both pins of the old gate
# that took DONE and IRQ_EN, whose other inputs keep the host slot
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
join_pin $irq_gate $enable_pin $irq_level
join_pin $irq_gate $done_pin   $irq_level

# CTRL read-back: bit 7's read term also loads a 1 while CTRL is addressed
# and OVR_IRQ_EN is set. The inverter comes ahead of the a21oi for a term
# that is low for a 1, and after it otherwise.
set read7_high [new_net ovr_read7_high]
set read7_low  [new_net ovr_read7_low]
set read_inv   [spare sg13g2_inv_1]
set read_gate  [spare sg13g2_a21oi_1]
if {$read7_active} {
  join_pin $read_gate B1 $read7_term
  join_pin $read_gate Y  $read7_low
  join_pin $read_inv A $read7_low
  join_pin $read_inv Y $read7_high
  set read7_joined $read7_high
} else {
  join_pin $read_inv A $read7_term
  join_pin $read_inv Y $read7_high
  join_pin $read_gate B1 $read7_high
  join_pin $read_gate Y  $read7_low
  set read7_joined $read7_low
}
join_pin $read_gate A1 $ctrl_read
join_pin $read_gate A2 $enable
$read7_sink disconnect
touch $read7_term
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
# bank, whose output stays open. Up to three rounds. The router also
# reroutes neighbours of the changed nets; on release 1.3 one of them
# (0 violations in the late change's database) came out at a Metal3 ratio
# of 244 against 200, and such a net is repaired the same way and listed.
set rerouted_neighbours {}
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
    if {![dict exists $touched $name]} {
      lappend rerouted_neighbours $name
      puts "ovr: antenna violation on $name, which the change left alone and the router rerouted"
    }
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
foreach name $rerouted_neighbours {
  puts $report "antenna violation on a neighbour that the router rerouted: $name"
}
foreach name $changed {
  puts $report "changed $name"
}
close $report
puts [read [open $out_dir/ovr_summary.rpt]]
route_report ovr
if {[llength $changed] > 0} { error "ovr: [llength $changed] cells changed, added or removed" }
