# ============================================================================
# read_paths.tcl : SRAM read slack and clock order at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

foreach file $::env(SRAM_LIBS) { read_liberty $file }
read_db $::env(SRAM_DATABASE)
read_spef $::env(SRAM_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach sdc $::env(SRAM_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
puts "sram: unannotated [dict size $unannotated]"

# A slack report, thrown away, updates timing before any pin property is read
with_output_to_variable slack { report_worst_slack -max }

# ----------------------------------------------------------------------------
# Read paths
# ----------------------------------------------------------------------------

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Driver pins of a path that have no parasitics. The top port itself is
# left out because the net from the port to its pad cell is not extracted.
proc open_drivers {pins} {
  global unannotated
  set open {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
        && [dict exists $unannotated $name]} {
      lappend open $name
    }
  }
  return $open
}

# Last pin that the macro's clock path shares with the register's, both
# lists running from the sink back to the clock port
proc branch {launch capture} {
  set shared {}
  foreach pin $launch {
    dict set shared [get_full_name $pin] 1
  }
  foreach pin $capture {
    if {[dict exists $shared [get_full_name $pin]]} {
      return $pin
    }
  }
  return {}
}

set macros [get_cells -quiet -filter "ref_name == $::env(SRAM_MASTER)" *]
set orders {}
foreach cell $macros {
  set macro [get_full_name $cell]
  set douts {}
  set clock_pin -
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[string match A_DOUT* $port]} {
      lappend douts $pin
    } elseif {$port eq "A_CLK"} {
      set clock_pin $pin
    }
  }
  puts "sram: macro $macro [llength $douts]"
  if {$douts eq "" || $clock_pin eq "-"} {
    continue
  }

  set clock_arrival [get_property $clock_pin arrival_max_rise]
  set ends [find_timing_paths -through $douts -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    set pins [$path pins]
    set capture_pins [[$end target_clk_path] pins]
    set open [open_drivers [concat $pins $capture_pins]]
    puts [join [list "sram: path $macro" [get_full_name [get_property $end startpoint]] \
                  [get_full_name [get_property $end endpoint]] \
                  [get_full_name [get_property $end startpoint_clock]] \
                  [get_full_name [get_property $end endpoint_clock]] \
                  [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
                  [format %.4f $clock_arrival] [ns [$end target_clk_delay]] [ns [$end margin]] \
                  [llength $open] [expr {$open eq "" ? "-" : [join $open ,]}]] " "]

    # Pins are kept for the order below, paths are not, since the timer
    # drops them when the derates change. The data path's pins run on back
    # through the macro's clock path.
    lappend orders [list $macro $clock_pin [lindex $capture_pins 0] [branch $pins $capture_pins]]
  }
}

# ----------------------------------------------------------------------------
# Clock order
# ----------------------------------------------------------------------------

# The order is read on the tree's own delays, so sign-off's derates, which
# the slack above holds, are removed. The part of the tree that the macro
# and the register share gives back its late less early arrival, as the
# timer's reconvergence credit does, since one edge passes it.
unset_timing_derate
with_output_to_variable slack { report_worst_slack -max }

foreach order $orders {
  lassign $order macro clock_pin register_pin shared
  set common {- - -}
  if {$shared ne ""} {
    set common [list [format %.4f [get_property $shared arrival_max_rise]] \
                  [format %.4f [get_property $shared arrival_min_rise]] [get_full_name $shared]]
  }
  puts [join [list "sram: order $macro" [get_full_name $register_pin] \
                [format %.4f [get_property $clock_pin arrival_max_rise]] \
                [format %.4f [get_property $register_pin arrival_min_rise]] {*}$common] " "]
}
puts "sram: done [llength $macros]"
