# ============================================================================
# clock_slew.tcl : slew at every clock tree pin of one corner and mode
# ============================================================================

set corner    $::env(SLEW_CORNER)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

set lib_names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $lib_names $corner] stdcell_lib io_lib sram_suffix

read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach file $::env(SLEW_VIEWS) { read_liberty $file }
read_db $::env(SLEW_DATABASE)

foreach file $::env(SLEW_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

if {$::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------

# A pin is on the tree when a clock, not data launched by one, arrives at
# it: buffer and inverter pins, gate and mux pins, and the sinks' clock pins.
set table [open $::env(SLEW_TABLE) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} { continue }
  set names [lsort [lmap clock $clocks { get_name $clock }]]
  puts $table [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [join $names ,] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] "\t"]
  incr count
}
close $table
puts "slew: tree_pins $count"
puts "slew: register_clock_pins [llength [all_registers -clock_pins]]"
puts "slew: done"
