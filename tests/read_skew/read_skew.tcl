# ============================================================================
# read_skew.tcl : clock arrivals at the SPI read crossing registers
# ============================================================================

set groups $::env(SKEW_GROUPS)

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

foreach file $::env(SKEW_LIBS) { read_liberty $file }
read_verilog $::env(SKEW_NETLIST)
link_design frontage_ecr
read_spef $::env(SKEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach sdc $::env(SKEW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# This OpenSTA crashes on a pin's arrival property before the first timing
# update, so a slack report, thrown away, comes first.
with_output_to_variable slack { report_worst_slack -max }

foreach clock [all_clocks] {
  puts "skew: clock [get_full_name $clock] [get_property $clock period]"
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_full_name $clock }
}

set pins {}
foreach {group pattern} $groups {
  set cells [get_cells -quiet $pattern]
  puts "skew: group $group [llength $cells]"
  foreach cell $cells {
    set name [get_full_name $cell]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
    set clocks [expr {[llength $clock_pins] == 1 ? [clock_names $clock_pins] : {}}]
    if {[llength $clocks] != 1} {
      puts "skew: other $group $name [get_property $cell ref_name]"
      continue
    }

    # Clock tree back to its port, through the input that carries the
    # register's clock
    set at $clock_pins
    set leaf -
    set depth 0
    set open 0
    set root -
    set entry -
    set path {}
    while {$depth < 100} {
      set from [driver $at]
      if {[llength $from] != 1} {
        set port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $at]]
        if {[llength $port] == 1 && $from eq ""} {
          set root [get_full_name $port]
          set entry [get_full_name $at]
        }
        break
      }
      if {[dict exists $unannotated [get_full_name $from]]} {
        incr open
      }
      set path [linsert $path 0 [get_full_name $from]]
      dict set pins [get_full_name $from] $from
      if {$depth == 0} {
        set leaf [get_full_name [get_cells -of_objects $from]]
      }
      incr depth
      set next {}
      foreach pin [get_pins -of_objects [get_cells -of_objects $from] -filter "direction==input"] {
        if {$clocks in [clock_names $pin]} {
          lappend next $pin
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set at [lindex $next 0]
    }
    puts "skew: register $group $name $clocks $leaf $root $entry $depth $open"
    puts "skew: path $name [join $path { }]"

    # The register that feeds the data pin, through single-input cells
    set at [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"]
    set source -
    for {set step 0} {$at ne "" && $step < 20} {incr step} {
      set from [driver $at]
      if {[llength $from] != 1} {
        break
      }
      set previous [get_cells -of_objects $from]
      set inputs [get_pins -of_objects $previous -filter "direction==input"]
      if {[get_pins -quiet -of_objects $previous -filter "is_clock==1"] ne ""} {
        set source [get_full_name $previous]
        break
      }
      set at [expr {[llength $inputs] == 1 ? $inputs : ""}]
    }
    puts "skew: source $name $source"
    dict set pins $name [lindex $clock_pins 0]
    if {$entry ne "-"} {
      dict set pins $entry [get_pins $entry]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrivals {label pins} {
  dict for {name pin} $pins {
    set figures [lmap property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      get_property $pin $property
    }]
    puts "skew: arrival $label $name [join $figures { }]"
  }
}

arrivals derated $pins

unset_timing_derate
with_output_to_variable slack { report_worst_slack -max }
arrivals underated $pins
puts "skew: done"
