# ============================================================================
# top_lib.tcl : corners, SRAM clocks and partition diodes of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, in one
# session, each with the pads', SRAMs' and partition's own views and the
# standard cell views that sign-off reads.
set top_corners {slow fast}

proc top_load {stage} {
  define_corners {*}$::top_corners
  foreach name $::top_corners {
    lassign [dict get $::lib_names $name] stdcell_lib io_lib sram_suffix
    foreach file [list \
        $::platform/lib/$stdcell_lib.lib \
        $::kit/sg13g2_sram/lib/${::sram}_$sram_suffix.lib \
        $::kit/sg13g2_io/lib/$io_lib.lib \
        $::build_dir/ecr_corr/ecr_corr_$name.lib] {
      read_liberty -corner $name $file
    }
  }
  read_db $::level_dir/$stage.odb
  source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks an SRAM
# apart from the registers that read it. The SRAM clock pins are taken off
# before the tree is built. Afterwards each SRAM gets a buffer of its own
# beside its clock pin, fed from a net of the register tree on the path to
# its earliest read register, so that the SRAM is clocked no later than any
# of them. Its address and data pins need that too: their hold time is
# 1.7 ns at the fast corner, and a clock pin joined straight to a tree net
# far away arrived 0.7 ns late once routed.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend pins [$inst findITerm A_CLK]
    }
  }
  return $pins
}

proc sram_clocks_detach {} {
  foreach pin [sram_clock_pins] {
    $pin disconnect
  }
}

# Clock pins of the read registers, the flops that A_DOUT drives
proc sram_read_clock_pins {macro} {
  set pins {}
  foreach dout [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] {
    set net [get_nets -quiet -of_objects $dout]
    if {$net eq ""} { continue }
    foreach load [get_pins -of_objects $net -filter "direction == input && lib_pin_name == D"] {
      lappend pins [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
    }
  }
  return $pins
}

# Nets from a register's clock pin up to the root, lowest first, that a
# buffer drives with no clock gate or inverter above it. The walk follows
# each cell's clocked input, so it passes clock gates too.
proc ungated_tree_nets {pin} {
  set nets {}
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_buffer]} {
      lappend nets $net
    } elseif {[get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      set nets {}
    } else {
      break
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set next [get_nets -quiet -of_objects $input]
        break
      }
    }
    set net $next
  }
  return $nets
}

# Each SRAM tries the nets above its earliest read register from the lowest
# up and keeps the first whose arrival at A_CLK leads every read register's
# by the given share of it, late at the slow corner and early at the fast
# one. Nets at the kit's fanout limit of 8 are passed over. Clocks must be
# propagated.
proc sram_clocks_attach {lead} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach macro [get_cells * -filter "ref_name == $::sram"] {
    set name [get_full_name $macro]
    set registers [sram_read_clock_pins $macro]
    if {[llength $registers] == 0} {
      error "sram clocks: $name has no read register"
    }

    # Local buffer beside the clock pin
    set macro_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set pin [sta::sta_to_db_pin $macro_pin]
    set local [odb::dbInst_create $block $master [string map {. _} ${name}_clock]]
    set net [odb::dbNet_create $block [string map {. _} ${name}_clock_net]]
    $net setSigType CLOCK
    [$local findITerm X] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $local setLocation $x $y
    $local setPlacementStatus PLACED

    # Lowest tree net that clocks it in time
    estimate_parasitics -placement
    set earliest [lindex [lsort -real -index 1 [lmap register $registers {
      list $register [get_property $register arrival_max_rise]}]] 0 0]
    set level 0
    set feed ""
    foreach candidate [ungated_tree_nets $earliest] {
      incr level
      set tree_net [sta::sta_to_db_net $candidate]
      if {[llength [$tree_net getITerms]] > 8} { continue }
      [$local findITerm A] connect $tree_net
      estimate_parasitics -placement
      set late  [get_property $macro_pin arrival_max_rise]
      set early [get_property $macro_pin arrival_min_rise]
      set register_late  [tcl::mathfunc::min {*}[lmap register $registers {get_property $register arrival_max_rise}]]
      set register_early [tcl::mathfunc::min {*}[lmap register $registers {get_property $register arrival_min_rise}]]
      if {$late <= (1.0 - $lead) * $register_late && $early <= (1.0 - $lead) * $register_early} {
        set feed [$tree_net getName]
        break
      }
      [$local findITerm A] disconnect
    }
    if {$feed eq ""} {
      error "sram clocks: no tree net above the read registers of $name clocks it ahead of them"
    }
    puts [format "sram clocks: %s on %s, %d nets above its earliest read register; A_CLK at %.3f ns\
      late and %.3f early, its %d read registers from %.3f and %.3f" \
      $name $feed [expr {$level - 1}] $late $early [llength $registers] $register_late $register_early]
  }
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# Below a clock gate of 64 or more registers the tree builder roots the
# gate's subtree in one buffer that drives 16 leaf buffers, twice the kit's
# fanout limit (21 such roots in the first layout of release 1.3). Each clock
# net over the limit has its loads split along their longer spread into
# groups of at most 8, each behind a buffer of its own at the group's
# centre, so that every sink of the net gains the same one buffer.
proc clock_fanout_split {} {
  set dbu   [[ord::get_db_block] getDefUnits]
  set split 0
  foreach buffer [get_cells * -filter "ref_name =~ sg13g2_buf_*"] {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    if {[llength [get_property $input clocks]] == 0} { continue }
    set net   [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} { continue }
    set placed [lmap pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      list $pin $x $y}]
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -real -index $along $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size   [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list $x $y] -buffer_name clock_fanout_$split -net_name clock_fanout_${split}_net
      [[sta::sta_to_db_pin [lindex $group 0 0]] getNet] setSigType CLOCK
      incr split
    }
  }
  puts "clock fanout: $split buffers added on nets over 8 loads"
}

# ----------------------------------------------------------------------------
# Partition clock pin
# ----------------------------------------------------------------------------

# The partition's flops sit behind its own tree, whose insertion delay the
# slow view gives as max_clock_tree_path. Its clock pin is taken off before
# the top's tree is built and then fed by a branch of its own from the
# tree's root buffer: a chain of buffers on the line from the root to the
# pin, one added at a time until the pin's arrival reaches the mean register
# arrival less that delay. A pin joined to the nearest tree net of about the
# right arrival was clocked 0.49 ns early once routed, because no such net
# lay near it.
proc partition_clock_detach {} {
  [[[ord::get_db_block] findInst u_core.u_corr] findITerm clk] disconnect
}

proc partition_insertion_delay {} {
  set channel [open $::build_dir/ecr_corr/ecr_corr_slow.lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
        $text -> delay]} {
    error "partition clock: no max_clock_tree_path in the slow view"
  }
  return $delay
}

# The root buffer is the tree buffer on the clock pad's core-side net
proc core_clock_root {} {
  set block [ord::get_db_block]
  set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} { return $inst }
  }
  error "partition clock: no tree root buffer on the clock pad's net"
}

proc partition_clock_branch {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set pin   [[$block findInst u_core.u_corr] findITerm clk]
  set root  [core_clock_root]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[$root findITerm X] getAvgXY] found root_x root_y
  $pin connect [[$root findITerm X] getNet]
  estimate_parasitics -placement

  set arrivals [lmap clock_pin [all_registers -clock core_clk -clock_pins] {
    get_property $clock_pin arrival_max_rise}]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set inside [partition_insertion_delay]
  set target [expr {$mean - $inside}]
  set sta_pin [get_pins u_core.u_corr/clk]
  set arrival [get_property $sta_pin arrival_max_rise]

  # About 0.15 ns a lightly loaded buffer at the slow corner sets the
  # spacing of the chain. The planned last buffer and any added after it
  # stand beside the pin, so that the pin's slew is a buf_8's into a short
  # wire, as the partition's views assume.
  set planned [expr {max(1, int(ceil(($target - $arrival) / 0.15)))}]
  set count 0
  set step 0.15
  while {$arrival + $step / 2.0 < $target && $count < 3 * $planned} {
    incr count
    set fraction [expr {min($count, $planned) / double($planned)}]
    set x [expr {($root_x + $fraction * ($pin_x - $root_x)) / double($dbu)}]
    set y [expr {($root_y + $fraction * ($pin_y - $root_y)) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pin -location [list $x $y] \
      -buffer_name partition_clock_$count -net_name partition_clock_${count}_net
    estimate_parasitics -placement
    set next [get_property $sta_pin arrival_max_rise]
    set step [expr {$next - $arrival}]
    set arrival $next
  }

  # Where the root's net alone already reaches the target, one buffer still
  # stands beside the pin. Without it the pin hung on the root's net, 260 um
  # of wire away, with 0.082 ns of slew at the slow corner against the 0.039
  # ns that the views assume, and the partition's inside clock came about
  # 25 ps later in flat timing than its views give (check-boundary-timing
  # failed at 20 ps on release 1.3's first closed top).
  if {$count == 0} {
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pin -location [list [expr {$pin_x / double($dbu)}] \
      [expr {$pin_y / double($dbu)}]] -buffer_name partition_clock_$count -net_name partition_clock_${count}_net
    estimate_parasitics -placement
    set arrival [get_property $sta_pin arrival_max_rise]
  }
  puts [format "partition clock: %d buffers from %s, arrival %.3f ns, target %.3f\
    (register mean %.3f less %.3f inside)" $count [$root getName] $arrival $target $mean $inside]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that a signal input reaches or that reach an output, on the
# given clock, through arcs that the mode's case analysis leaves enabled:
# the port registers whose clock arrival sign-off holds to within 0.5 ns of
# the mean arrival of all the clock's registers. The partition is left to
# partition_clock_branch.
proc port_register_clock_pins {clock} {
  set inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] ni {clk spi_sck rst_n scan_en test_mode}} { lappend inputs $port }
  }
  set cells [get_cells -quiet -of_objects [sta::get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]]
  foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    lappend cells [get_cells -of_objects $pin]
  }
  set pins [dict create]
  foreach cell $cells {
    if {![string match sg13g2_* [get_property $cell ref_name]]} { continue }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_full_name $item}] $clock] >= 0} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# The clock gates put most core_clk registers behind a gate and its own
# subtree, and the tree builder balances those branches against the free
# leaves only coarsely: on the first closed layout of release 1.3 the mean
# arrival rose to 2.476 ns at the slow corner, while the port registers on
# free leaves came at about 1.72 ns, 0.76 ns early. Each port register's
# leaf is extended here by a chain of buffers beside its registers, one at
# a time, until every port register of the leaf arrives within the given
# distance below the mean of all the clock's registers.
proc port_register_leaves {clock distance} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$mean - $distance}]
  set dbu    [[ord::get_db_block] getDefUnits]
  set leaves [dict create]
  foreach pin [port_register_clock_pins $clock] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  set chains 0
  set late 0.0
  dict for {net pins} $leaves {
    set names  [lmap pin $pins {get_full_name $pin}]
    set early  [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$early >= $target} { continue }
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]] / double([llength $pins]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]] / double([llength $pins]) / $dbu}]
    set steps 0
    while {$early < $target} {
      if {$steps == 8} { error "port registers: [lindex $names 0] still at $early ns after 8 buffers, target $target" }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name port_clock_${chains}_$steps -net_name port_clock_${chains}_${steps}_net
      [[sta::sta_to_db_pin [get_pins [lindex $names 0]]] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set early [tcl::mathfunc::min {*}[lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
      incr steps
      incr added
    }
    incr chains
  }
  set spread [lmap pin [port_register_clock_pins $clock] {get_property $pin arrival_max_rise}]
  puts [format "port registers: %d of %d leaves extended by %d buffers; %d registers from %.3f to %.3f ns,\
    mean %.3f, target %.3f" $chains [dict size $leaves] $added [llength $spread] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $mean $target]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode times every tester input against clk at its pin, and test_mode
# moves the SPI registers onto clk through their clock mux, after the core
# tree. The functional SDC times spi_mosi and spi_cs_n against spi_clk
# alone, so hold repair, with scan_en and test_mode free, never saw them
# against clk: on the first closed layout of release 1.3 spi_mosi missed
# hold by 0.930 ns at the slow corner in mode shift. Both inputs, and
# scan_en, get a minimum delay of 0 against core_clk at the pin for repair;
# no maximum is added, so setup keeps the functional budgets.
proc test_input_references {} {
  set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {spi_mosi spi_cs_n scan_en}]
}

# ----------------------------------------------------------------------------
# Input pad buffers
# ----------------------------------------------------------------------------

# Hold repair puts no delay on a net that an I/O cell drives, so spi_mosi
# reached its flops 0.4 ns early at the fast corner. Each signal input pad
# gets a buffer of its own, and the repair works behind it.
proc pad_input_buffers {} {
  set count 0
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk spi_sck}} { continue }
    set pad [get_cells -quiet u_pad_[string map {[ _ ] {}} $name]]
    if {[llength $pad] != 1} { error "pad buffers: no pad for $name" }
    set net [get_nets -of_objects [get_pins [get_full_name $pad]/p2c]]
    set tag [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] \
      -buffer_name pad_buffer_$tag -net_name pad_$tag
    incr count
  }
  puts "pad buffers: $count inputs"
}

# ----------------------------------------------------------------------------
# East outputs
# ----------------------------------------------------------------------------

# The pad's rising edge at 10 pF is about 1 ns slower than its falling
# edge, so a falling data bit leaves ahead of the rising host_clk. Repair
# adds no delay on a net that an I/O cell loads and leaves output ports
# alone, so each east output gets a buffer ahead of its pad, and delay
# cells go in front of that, one at a time, until it holds the margin.
proc host_output_buffers {names} {
  foreach name $names {
    set tag [string map {[ _ ] {}} $name]
    set net [get_nets -of_objects [get_pins u_pad_$tag/c2p]]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] \
      -buffer_name pad_buffer_$tag -net_name pad_$tag
  }
}

# The net into the buffer ahead of an output pad; insert_buffer numbers the
# names that it is given, so the buffer is found from the pad.
proc pad_buffer_input {tag} {
  set pad_net [get_nets -of_objects [get_pins u_pad_$tag/c2p]]
  set buffer  [get_cells -of_objects [get_pins -of_objects $pad_net -filter "direction == output"]]
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
}

proc host_output_delays {names margin} {
  set added 0
  foreach name $names {
    set tag  [string map {[ _ ] {}} $name]
    set port [get_ports $name]
    for {set step 0} {[get_property $port slack_min] < $margin} {incr step} {
      if {$step == 8} { error "host outputs: $name still short after 8 delay cells" }
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [pad_buffer_input $tag] \
        -buffer_name host_delay_${tag}_$step -net_name host_delay_${tag}_$step
      estimate_parasitics -placement
      incr added
    }
    puts [format "host outputs: %s hold slack %.3f ns" $name [get_property $port slack_min]]
  }
  puts "host outputs: $added delay cells"
}

# ----------------------------------------------------------------------------
# Partition antenna diodes
# ----------------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router cannot see
# the gate area behind its inputs or the gates that its outputs drive. A
# diode goes beside each partition input and each gate input that a
# partition output drives, before global routing.
proc partition_diodes {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecr_corr"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[$iterm isInputSignal]} {
        set guarded [list $iterm]
      } else {
        set guarded {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend guarded $load }
        }
      }
      foreach pin $guarded {
        lassign [$pin getAvgXY] found x y
        set diode [odb::dbInst_create $block $master diode_corr_$count]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "partition diodes: $count placed"
}

# ----------------------------------------------------------------------------
# Nets with partial parasitics
# ----------------------------------------------------------------------------

# Drivers whose extracted net leaves a load apart, from the annotation
# report; nets that carry an instance's name are left out, since their SPEF
# names collide until the ECO renames them.
proc open_nets {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set block [ord::get_db_block]
  set nets [dict create]
  set partial 0
  foreach line $lines {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set partial 1
      continue
    }
    if {!$partial || ![regexp {^ (\S+)$} $line -> driver]} { continue }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} { continue }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$block findInst [$net getName]] ne "NULL"} { continue }
    dict set nets [$net getName] $net
  }
  if {!$partial} { error "open nets: no partial annotation section in $report" }
  return [dict values $nets]
}
