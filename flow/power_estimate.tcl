# ============================================================================
# power_estimate.tcl : stage power at typical with a workload's activity
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

# Power is read at the typical corner on sign-off's standard cell views,
# with the tree's own clock arrivals, on the placed wires' estimate or on a
# routed stage's typical extraction if PNR_SPEF names one.
lassign [dict get $lib_names typ] stdcell_lib io_lib sram_suffix
read_liberty $platform/lib/$stdcell_lib.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
if {$level eq "frontage_ecr"} {
  read_liberty $kit/sg13g2_io/lib/$io_lib.lib
  read_liberty $build_dir/ecr_corr/ecr_corr_typ.lib
}
set stage $::env(PNR_STAGE)
read_db $level_dir/$stage.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SPEF)]} {
  read_spef $::env(PNR_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity file sets one array entry a pin or port, in transitions a
# second and duty, under names with the hierarchy's slash written as a dot:
#   set "::so::activity(u_core.u_spi.miso_q$_DFF_PN0_.Q)" {21227.9 0.0016}
# Pins and ports found here by name take it and the rest are propagated.
# Repair numbers its buffers, so in a new run a hold or wire buffer may
# take the figure of another net; tree buffers carry the clock's either way.
namespace eval ::so {}
set channel [open $::env(PNR_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $channel

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set clock_sources [dict create]
foreach clock [all_clocks] {
  set source [activity_name [lindex [get_property $clock sources] 0]]
  if {[info exists ::so::activity($source)]} {
    dict set clock_sources [get_full_name $clock] $::so::activity($source)
  }
}

set named 0
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set name [activity_name $pin]
  if {![info exists ::so::activity($name)]} { continue }
  lassign $::so::activity($name) density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  set found($name) 1
  incr named
}
foreach port [get_ports * -filter "direction == input"] {
  set name [activity_name $port]
  if {![info exists ::so::activity($name)] || [dict exists $clock_sources $name]} { continue }
  lassign $::so::activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  incr named
}

# A clock pin that the file does not name would run at its clock's SDC
# period. The SPI clock is defined at 10 MHz but toggles far less in the
# workload, so such a pin takes its clock's source port activity instead.
set clock_pins 0
foreach pin $pins {
  if {[info exists found([activity_name $pin])]} { continue }
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {![dict exists $clock_sources $name]} { continue }
    lassign [dict get $clock_sources $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr clock_pins
    break
  }
}
puts [format "power: %d pins and ports named in %s, %d clock pins from their source" \
  $named [file tail $::env(PNR_ACTIVITY)] $clock_pins]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_power -digits 4

# Clock tree buffers are the buffers and inverters whose input carries a
# clock, dummy loads among them. An optional table gives every instance.
foreach inst [all_registers -cells] {
  set register([get_full_name $inst]) 1
}
set table ""
if {[info exists ::env(PNR_POWER_TABLE)]} {
  set table [open $::env(PNR_POWER_TABLE) w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
set scene [sta::cmd_scene]
foreach group {tree flops} {
  set count($group) 0
  set sum($group) 0.0
}
foreach inst [get_cells *] {
  set name  [get_full_name $inst]
  set cell  [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  set group other
  if {[info exists register($name)] && [string match sg13g2_* $cell]} {
    set group flops
  } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    if {[llength [get_property $input clocks]]} { set group tree }
  }
  if {$table ne ""} { puts $table [join [list [string map {\\ {}} $name] $cell $group {*}$power] \t] }
  if {$group eq "other"} { continue }
  set keys $group
  if {$group eq "tree"} { lappend keys $cell }
  foreach key $keys {
    if {![info exists count($key)]} {
      set count($key) 0
      set sum($key) 0.0
    }
    incr count($key)
    set sum($key) [expr {$sum($key) + [lindex $power 3]}]
  }
}
if {$table ne ""} { close $table }

foreach cell [lsort [array names count sg13g2_*]] {
  puts [format "power: %-28s %5d %8.3f mW" "clock tree $cell" $count($cell) [expr {$sum($cell) * 1e3}]]
}
puts [format "power: %-28s %5d %8.3f mW" "clock tree buffers" $count(tree) [expr {$sum(tree) * 1e3}]]
puts [format "power: %-28s %5d %8.3f mW" "flops" $count(flops) [expr {$sum(flops) * 1e3}]]
