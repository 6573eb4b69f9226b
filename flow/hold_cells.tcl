# ============================================================================
# hold_cells.tcl : delay cells for hold misses on extracted wires
# ============================================================================

# On a routed design the resizer times the nets that it works on from their
# global routes, so a hold miss that only the extracted wires show can leave
# a repair round untouched: scan_en reached two SCE pins 19 ps short at the
# fast corner in mode shift, and both rounds of the closed top's ECO
# inserted nothing. With the extraction loaded, each endpoint short of the
# margin gets an sg13g2_dlygate4sd1_1 (about 0.08 ns at the fast corner,
# 0.2 ns at the slow one) beside its cell, where its setup slack can carry
# the cell. scan_en and test_mode are free, as in hold repair. Returns the
# names of the new cells.
proc hold_delay_cells {tag margin} {
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static

  # Path ends go stale once timing is updated, so the pins are named first
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [$path_end pin]]
  }

  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set added {}
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "hold cells: $name is a port and gets no cell"
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup < 0.5} {
      puts [format "hold cells: %s left short, setup slack %.3f ns" $name $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set cell hold_${tag}_[llength $added]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $cell -net_name ${cell}_net
    puts [format "hold cells: %s before %s, hold slack %.3f ns, setup slack %.3f ns" \
      $cell $name $hold $setup]
    lappend added $cell
  }
  set_case_analysis 0 $static
  puts "hold cells: [llength $added] of [llength $ends] endpoints within [format %.3f $margin] ns on $tag"
  return $added
}
