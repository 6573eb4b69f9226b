# ============================================================================
# setup_cells.tcl : one size up for the cells of the closest setup paths
# ============================================================================

# The SPI read crossing (read_addr to read_hold, bound by set_max_delay to
# one core period) ran through three sg13g2_buf_1 fanout buffers and a
# nor3_1 that drove eight loads, 1.36 ns at the slow corner, and ended
# +0.136 ns short of the bound at sign-off. Setup repair on the extracted
# wires with a margin of 0.10 ns found nothing to do (+0.105 ns before
# it); with a margin of 0.30 ns it resized two cells and stopped at
# +0.218 ns (RSZ-0062), +0.147 ns once routed. Here each data cell of a
# path within the margin, from its launching register's output to its
# end, is taken one drive strength up where the library has one; the
# clock network stays as built. Returns the names of the resized cells.
set ::setup_cell_sizes {
  sg13g2_buf_1 sg13g2_buf_4   sg13g2_buf_2 sg13g2_buf_4
  sg13g2_inv_1 sg13g2_inv_2   sg13g2_inv_2 sg13g2_inv_4
  sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_nor4_1 sg13g2_nor4_2
  sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_and2_1 sg13g2_and2_2 sg13g2_and3_1 sg13g2_and3_2 sg13g2_or2_1 sg13g2_or2_2
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_mux2_1 sg13g2_mux2_2
}

proc setup_drive_up {margin} {
  # Path ends go stale once timing is updated, so the pins are named first
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    set path_pins {}
    foreach pin [[$path_end path] pins] { lappend path_pins [get_full_name $pin] }
    lappend names [list [get_full_name [$path_end pin]] [$path_end slack] $path_pins]
  }

  set block [ord::get_db_block]
  set resized {}
  foreach entry $names {
    lassign $entry end slack path_pins
    set count 0
    # The pins run from the end back to the clock source: stop at the
    # launching register's output
    foreach name $path_pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} { continue }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} { break }
      if {![dict exists $::setup_cell_sizes $master]} { continue }
      if {[lsearch -exact $resized [$inst getName]] >= 0} { continue }
      replace_cell [$inst getName] [dict get $::setup_cell_sizes $master]
      lappend resized [$inst getName]
      incr count
    }
    puts [format "setup cells: %s at %.3f ns, %d cells one size up" $end [expr {$slack * 1e9}] $count]
  }
  puts "setup cells: [llength $resized] cells on [llength $names] endpoints within [format %.3f $margin] ns"
  return $resized
}
