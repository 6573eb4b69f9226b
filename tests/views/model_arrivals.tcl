# ============================================================================
# model_arrivals.tcl : output arrivals by clock edge for the model check
# ============================================================================

proc report_output_arrivals {loads} {
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] $port
  }

  # report_arrival does not update the timing after set_load, and an
  # incremental update keeps the generated clock's old latency at its port,
  # so every arrival is recomputed at each load.
  foreach load $loads {
    set_load $load [all_outputs]
    sta::arrivals_invalid
    foreach name [lsort [dict keys $outputs]] {
      with_output_to_variable text [list report_arrival -digits 5 [dict get $outputs $name]]
      set lines [split [string trim $text] "\n"]
      if {[string trim $text] eq ""} { set lines none }
      foreach line $lines {
        puts "model: arrival $name $load $line"
      }
    }
  }

  # Waveforms come in seconds
  foreach clock [all_clocks] {
    set edges [lmap edge [$clock waveform] {format %.5f [expr {$edge * 1e9}]}]
    puts "model: clock [get_name $clock] [get_property $clock period] $edges"
  }
  puts "model: done"
}
