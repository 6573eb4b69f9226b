# ============================================================================
# boundary.tcl : worst slack through each partition pin
# ============================================================================

# Sourced by flat_timing.tcl once the constraints are read. In the flat
# session each pin is hierarchical, in the model session a pin of the view.
# A pin that the top leaves open (the view's supply pins) has no path.
set prefix "[get_full_name $instance]/"

foreach pin [get_pins -of_objects $instance] {
  set name [string range [get_full_name $pin] [string length $prefix] end]
  set net [get_nets -quiet -of_objects $pin]
  if {$name in $::env(FLAT_CLOCK_PINS) || $net eq "" || $net eq "NULL"} {
    continue
  }
  puts "boundary: pin $name [get_property $pin direction]"

  # Worst path of each path group through the pin, recovery and removal
  # included
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 \
                   -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "boundary: $side $name none"
      continue
    }
    puts [format "boundary: %s %s %s %.4f %s %s" $side $name [string map {" " _} [$worst check_role]] \
            [expr {[$worst slack] * 1e9}] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [$worst pin]]]
  }
}
puts "boundary: done"
