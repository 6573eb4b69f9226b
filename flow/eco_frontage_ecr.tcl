# ============================================================================
# eco_frontage_ecr.tcl : ECO on the routed top, final views
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl
source [file dirname [info script]]/route_lib.tcl
source [file dirname [info script]]/top_lib.tcl
source [file dirname [info script]]/spef_corner.tcl
source [file dirname [info script]]/hold_cells.tcl
source [file dirname [info script]]/setup_cells.tcl
set flow_dir [file dirname [info script]]

# The typical corner joins for the clock pins' slew limit
set top_corners   {slow typ fast}
set route_corners $top_corners

top_load final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {host_data[*] host_valid host_frame host_irq}]

# Shift mode times scan_en against the clock from its pin, which the
# functional SDC leaves free; the ECO repairs its hold paths too.
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
test_input_references

# With test_mode free, spi_mosi and spi_cs_n reach the SPI registers on
# core_clk too, and their functional budget against spi_clk (40 ns of the
# 100 ns period) then reads as a setup miss of some 34 ns into core_clk,
# under which repair adds no hold delay (the first run of this stage on
# release 1.3 left spi_mosi 0.896 ns short of hold in this way). No mode
# has that path: in func the SPI registers run on spi_clk, and in shift the
# tester's budgets against clk apply. Setup from both inputs into core_clk
# is cut here, for repair only.
set_false_path -setup -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks core_clk]
place_setup

# Each corner reads the extraction with its own capacitance unit, as
# sign-off does (spef_corner.tcl). Before a repair, the placement estimate
# is made first for the nets that the repair changes.
proc read_corner_parasitics {} {
  foreach name $::route_corners {
    read_spef -corner $name $::level_dir/12_eco_base_$name.spef
  }
}
foreach name $route_corners {
  spef_for_corner $level_dir/final.spef $name $level_dir/12_eco_base_$name.spef
}
read_corner_parasitics
puts "12_eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A net whose extracted wires leave a pin apart (a spare cell's tie input
# in one routed run) is routed again. Nets named as an instance read as
# partial only until the renames below.
set block [ord::get_db_block]
set reroute [open_nets $level_dir/12_eco_parasitics.rpt]
puts "12_eco: [llength $reroute] nets with partial parasitics routed again"

# Each repair holds the cells that it found in place: their names and
# masters are kept and they are locked. Afterwards resized cells and new
# ones are legalised, every cell is released, and the nets of the cells that
# changed are returned for routing again.
proc hold_existing {} {
  set existing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  return $existing
}

proc legalise_changes {existing} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      dict unset existing $name
    }
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[dict exists $existing [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}

proc cells_added {existing} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getName]]} { incr count }
  }
  return $count
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

remove_fillers
set existing [hold_existing]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

proc centre_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

# The SPI tree's root drives 16 buffers, twice the kit's fanout limit: its
# loads are split in two halves by position, each behind a buffer of its own.
set root  [get_pins {clkbuf_0_u_core.u_spi.spi_clk/X}]
set loads [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
if {[llength $loads] > 8} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [list $a]] 0] < [lindex [centre_of [list $b]] 0] ? -1 : 1}}}} $loads]
  set half [expr {[llength $sorted] / 2}]
  foreach {name group} [list west [lrange $sorted 0 [expr {$half - 1}]] east [lrange $sorted $half end]] {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [centre_of $group] \
      -buffer_name spi_clock_$name -net_name spi_clock_${name}_net
  }
}

# Leaf nets whose far sinks see more than the 150 ps of clock slew allowed at
# the typical corner get a buffer at those sinks' centre.
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.14} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $far_sinks {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [centre_of $pins] \
    -buffer_name clock_slew_$index -net_name clock_slew_${index}_net
  incr index
}
puts "12_eco: [dict size $far_sinks] clock nets split for slew"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The wires that repair before routing estimated were extracted 1.5 times
# as heavy. Slew and capacitance are repaired here on the extracted wires
# of each corner, with a margin of 20% for the nets that this stage routes
# again. The antenna diodes are taken off their nets meanwhile: the repair
# counts them as fanout, which sign-off does not, and rebuffered the reset
# tree (0.8 ns lost at the partition's reset pin in a trial).
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} { continue }
  set iterm [$inst findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    lappend diodes $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
estimate_parasitics -placement
read_corner_parasitics
repair_design -slew_margin 20 -cap_margin 20

# Setup was last repaired on the global routes, which read about 0.6 of
# the extracted capacitance of a long net, so paths that had margin there
# reached sign-off with fanout buffers at the smallest drive. They are
# repaired again here on the extracted wires.
estimate_parasitics -placement
read_corner_parasitics
repair_timing -setup -setup_margin 0.10

# The cells of paths still within 0.30 ns go one size up (setup_cells.tcl)
setup_drive_up 0.30
estimate_parasitics -placement
read_corner_parasitics
report_worst_slack -max -digits 3
foreach {iterm net_name} $diodes {
  $iterm connect [$block findNet $net_name]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold was repaired on estimated wires, and the extracted ones leave a few
# endpoints short. The flow now reads the corner parasitics and Liberty
# views that sign-off reads, and its final slack lies within 3 ps of
# sign-off's; the margin is left for the nets that this stage routes again.
estimate_parasitics -placement
read_corner_parasitics
set static [get_ports {scan_en test_mode}]
unset_case_analysis $static
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 $static

# Only new and resized cells move; the nets that they touch are routed again
set touched [legalise_changes $existing]
foreach net $reroute {
  dict set touched [$net getName] $net
}
destroy_wires [dict values $touched]
puts "12_eco: [cells_added $existing] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rule again, so diodes are added and
# routed in up to three rounds before the fill goes back. The router puts
# each diode beside its gate without regard to its neighbours, so the
# diodes alone are legalised before each route.
set_routing_layers -signal Metal2-Metal5
set route_options [list -output_drc $level_dir/12_eco_drc.rpt -droute_end_iter 64 -verbose 1]

proc route_with_antennas {} {
  set block [ord::get_db_block]
  detailed_route {*}$::route_options
  set round 1
  while {[check_antennas] > 0 && $round <= 3} {
    set placed [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    foreach inst [$block getInsts] {
      if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
    place_connect_supplies
    detailed_route {*}$::route_options
    incr round
  }
}
route_with_antennas

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The router may rip up and reroute nets beside the changed ones, clock
# trunks among them: in one run a trunk net was routed again with 0.30 ns
# instead of 0.15 ns of wire delay to one leaf buffer at the fast corner,
# and a scan path behind it missed hold by 0.104 ns. The route is therefore
# extracted in a session of its own (extraction drops the router's patches
# from the database in memory), and setup and hold are repaired again on
# those wires for up to two rounds, hold with scan_en and test_mode free.
# Each round first gives the endpoints still short on the extracted wires a
# delay cell of their own (hold_cells.tcl), and the stage stops if a miss
# is left after the last round.
proc extract_route {tag} {
  write_db $::level_dir/12_eco_$tag.odb
  exec env EXTRACT_DB=$::level_dir/12_eco_$tag.odb EXTRACT_SPEF=$::level_dir/12_eco_$tag.spef \
    openroad -no_init -no_splash -exit -log $::level_dir/12_eco_${tag}_extract.log \
    $::flow_dir/extract_spef.tcl >@ stdout 2>@ stderr
  file delete $::level_dir/12_eco_$tag.odb
  foreach name $::route_corners {
    spef_for_corner $::level_dir/12_eco_$tag.spef $name $::level_dir/12_eco_base_$name.spef
  }
  estimate_parasitics -placement
  read_corner_parasitics
  set setup [sta::worst_slack -max]
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  set hold [sta::worst_slack -min]
  set_case_analysis 0 $static
  puts [format "12_eco: %s extracted, worst setup %.3f ns, worst hold %.3f ns" $tag $setup $hold]
  return [list $setup $hold]
}

set round 0
lassign [extract_route route1] setup_routed hold_routed
while {($setup_routed < 0.0 || $hold_routed < 0.0) && $round < 2} {
  incr round
  set round_existing [hold_existing]
  hold_delay_cells route$round 0.01

  # Antenna diodes joined their nets after the incremental route began, and
  # the resizer stopped on such a net (RSZ-0074, a route to one of its two
  # pins), so the global routes are built afresh for the round.
  global_route -congestion_iterations 30
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05
  set static [get_ports {scan_en test_mode}]
  unset_case_analysis $static
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 $static
  set touched [legalise_changes $round_existing]
  destroy_wires [dict values $touched]
  puts "12_eco: round $round on routed wires, [cells_added $round_existing] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  place_connect_supplies
  route_with_antennas
  lassign [extract_route route[expr {$round + 1}]] setup_routed hold_routed
}
if {$setup_routed < 0.0 || $hold_routed < 0.0} {
  error [format "12_eco: short on the extracted wires after %d rounds, setup %.3f ns, hold %.3f ns" \
    $round $setup_routed $hold_routed]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
place_connect_supplies
check_placement -verbose
check_antennas -report_file $level_dir/12_eco_antenna.rpt

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# global_connect leaves the spare cells, which are dont_touch, unconnected
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $kind] || [$iterm getNet] ne "NULL"} { continue }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $kind]
    $inst setDoNotTouch $held
    incr joined
  }
}
puts "12_eco: $joined supply pins joined"

# insert_buffer numbers the buffer and the net names alike, so a net can
# carry an instance's name, which the netlist readers reject
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "12_eco: $renamed nets renamed"

# The bond pads' terminals are drawn on TopMetal2; each signal port keeps
# its rectangle on Metal5, which the bond pad also carries, so that no
# signal net reaches above Metal5.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbBox_destroy $box
      incr moved
    }
  }
}
puts "12_eco: $moved port shapes moved to Metal5"

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $level_dir/12_eco.odb
write_def     $level_dir/12_eco.def
write_verilog $level_dir/12_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/12_eco.spef
foreach name $route_corners {
  spef_for_corner $level_dir/12_eco.spef $name $level_dir/12_eco_$name.spef
  read_spef -corner $name $level_dir/12_eco_$name.spef
}
set still_open [open_nets $level_dir/12_eco_parasitics_after.rpt]
if {[llength $still_open] > 0} {
  error "12_eco: [llength $still_open] nets keep partial parasitics: [lmap net $still_open {$net getName}]"
}
route_report 12_eco
