# ============================================================================
# flat_timing.tcl : one corner and mode of the chip in OpenSTA
# ============================================================================

set corner    $::env(FLAT_CORNER)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist
set view      [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : ""}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# With extracted parasitics the views are those that sign-off read
if {[info exists ::env(FLAT_LIBS)] && $::env(FLAT_LIBS) ne ""} {
  foreach file $::env(FLAT_LIBS) { read_liberty $file }
} else {
  set lib_names [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  lassign [dict get $lib_names $corner] stdcell_lib io_lib sram_suffix
  read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
  read_liberty $kit/sg13g2_io/lib/$io_lib.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The partition's module comes from its own netlist and never from its
# timing view. Only a session that times the top as sign-off does (FLAT_VIEW
# set) reads the view and leaves the partition's netlist and SPEF out.
if {$view ne ""} {
  read_liberty $view
} else {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design frontage_ecr

set instance [get_cells $::env(FLAT_INSTANCE)]
puts "flat: partition instance [get_full_name $instance] ([get_property $instance ref_name])"

# OpenSTA joins each port net of the partition to the top's net at the
# partition pin, so the drivers on either side see the whole wire.
if {$::env(FLAT_SPEF) eq "yes"} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$view eq ""} {
    read_spef -path [get_full_name $instance] $::env(FLAT_PARTITION_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
if {$::env(FLAT_IDEAL) ne "yes"} {
  set_propagated_clock [all_clocks]
}

# Checks that sign-off's session turns on
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) eq "yes"} {
  source [file join [file dirname [info script]] boundary.tcl]
}
if {$::env(FLAT_SPEF) ne "yes"} {
  puts "flat: done"
  exit
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver with no load has no wire to time, and a port joins its pad cell
# by the bond pad's own shapes, which no extraction sees. Every other
# unannotated driver fails.
proc pad_net {net} {
  if {$net eq "" || [get_ports -quiet -of_objects $net] eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} {
      return 0
    }
  }
  return 1
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted {}
set unloaded 0
set bonded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    puts "flat: drivers [expr {$partial eq "" ? "unannotated" : "partially_unannotated"}] $count"
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} { puts "flat: unparsed $line" }
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads [llength [get_pins -quiet -of_objects $net]]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  } else {
    puts "flat: unparsed $line"
    continue
  }
  if {[pad_net $net]} {
    incr bonded
  } elseif {$loads <= 0} {
    incr unloaded
  } else {
    lappend counted $name
  }
}
puts "flat: exempt_unloaded $unloaded"
puts "flat: exempt_bond $bonded"
puts "flat: unannotated [llength $counted]"
foreach name [lrange $counted 0 19] { puts "flat: unannotated_net $name" }
puts "flat: done"
