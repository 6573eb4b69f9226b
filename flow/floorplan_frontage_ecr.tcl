# ============================================================================
# floorplan_frontage_ecr.tcl : chip outline, pad ring, SRAM columns, partition
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
read_views 1
read_verilog $level_dir/synth.v
link_design frontage_ecr

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

set srams [dict create]
set corr  ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram} {
    if {![regexp {u_(tpl|win|map)\d} [$inst getName] role]} {
      error "SRAM [$inst getName] has no u_tpl, u_win or u_map instance in its name"
    }
    dict set srams $role $inst
  } elseif {$master eq "ecr_corr"} {
    set corr $inst
  }
}
if {[dict size $srams] != 10 || $corr eq ""} {
  error "expected ten $sram and one ecr_corr, found [dict size $srams] and [llength $corr]"
}

set sram_master [$db findMaster $sram]
set corr_master [$corr getMaster]
set sram_long   [to_um [$sram_master getWidth]]
set sram_short  [to_um [$sram_master getHeight]]
set corr_width  [to_um [$corr_master getWidth]]
set corr_height [to_um [$corr_master getHeight]]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The side follows from the SRAMs, the partition outline and the top's cells
# at the planned utilisation. Pads stand 140 um in from the die edge and are
# 180 um deep, and about 60 um is left for the core ring; the margin is
# rounded to whole rows so that the cells' pins fall on the routing tracks.
lassign [plan_core_side [expr {$corr_width * $corr_height}]] side side_raw sram_area cell_area
set margin_y [expr {ceil((140.0 + 180.0 + 60.0) / 3.78) * 3.78}]
set margin_x [expr {round($margin_y / 0.48) * 0.48}]
set die      [expr {$side + 2 * $margin_y}]
set macro_area [expr {$sram_area + $corr_width * $corr_height}]
puts [format "frontage_ecr: SRAM %.0f um2, partition %.0f um2, cells %.0f um2" \
  $sram_area [expr {$corr_width * $corr_height}] $cell_area]
puts [format "frontage_ecr: core side %.2f um (%.2f needed), die %.2f um, utilisation %.1f%%" \
  $side $side_raw $die [expr {100.0 * ($macro_area + $cell_area) / ($side * $side)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $side}] [expr {$margin_y + $side}]] \
  -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]

# ----------------------------------------------------------------------------
# Columns and partition
# ----------------------------------------------------------------------------

# Five upright SRAM columns, x from the west core edge. Columns 1 and 2 and
# columns 4 and 5 stand back to back; the partition stands against the back
# of column 3. R270 puts the pin edge west, R90 east.
set west_strip    $plan_west_strip
set channel       $plan_channel
set east_strip    $plan_east_strip
set back_gap      $plan_back_gap
set halo          $plan_halo
set pin_rows_min  $plan_pin_rows

proc snap {value} { return [expr {round($value / 0.48) * 0.48}] }

set column_x(1) [snap $west_strip]
set column_x(2) [snap [expr {$column_x(1) + $sram_short + $back_gap}]]
set column_x(3) [snap [expr {$column_x(2) + $sram_short + $channel}]]
set column_x(5) [snap [expr {$side - $east_strip - $sram_short}]]
set column_x(4) [snap [expr {$column_x(5) - $back_gap - $sram_short}]]
set corr_x      [snap [expr {$column_x(3) + $sram_short + $back_gap}]]

set columns {
  1 u_tpl0 u_tpl1 west
  2 u_tpl2 u_win0 east
  3 u_win1 u_win2 west
  4 u_map0 u_map1 west
  5 u_map2 u_map3 east
}

set north_y [expr {floor(($side - $sram_long) / 0.005) * 0.005}]
foreach {column north south pins} $columns {
  set orient [expr {$pins eq "west" ? "R270" : "R90"}]
  foreach {role y} [list $north $north_y $south 0.0] {
    set inst [dict get $srams $role]
    $inst setOrient $orient
    $inst setLocation [um [expr {$core_x + $column_x($column)}]] [um [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
  }
}

$corr setOrient R0
$corr setLocation [um [expr {$core_x + $corr_x}]] [um $core_y]
$corr setPlacementStatus FIRM

# Rows in front of each pin edge, up to the next macro's halo
set pin_rows [dict create \
  "column 1"   [expr {$column_x(1) - $halo}] \
  "columns 2, 3" [expr {$column_x(3) - $column_x(2) - $sram_short - 2 * $halo}] \
  "column 4"   [expr {$column_x(4) - $corr_x - $corr_width - 2 * $halo}] \
  "column 5"   [expr {$side - $column_x(5) - $sram_short - $halo}]]
dict for {edge rows} $pin_rows {
  puts [format "frontage_ecr: %.1f um of rows in front of %s" $rows $edge]
  if {$rows < $pin_rows_min} {
    error "only [format %.1f $rows] um of rows in front of $edge"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut around every macro with its halo, and the gaps between the
# backs of the columns and the partition get no cells at all.
cut_rows -halo_width_x $halo -halo_width_y $halo

proc core_blockage {x0 y0 x1 y1 {density ""}} {
  set box [list [expr {$::core_x + $x0}] [expr {$::core_y + $y0}] \
                [expr {$::core_x + $x1}] [expr {$::core_y + $y1}]]
  if {$density eq ""} {
    create_blockage -region $box
  } else {
    create_blockage -region $box -max_density $density
  }
}

foreach {left right} [list \
    [expr {$column_x(1) + $sram_short}] $column_x(2) \
    [expr {$column_x(4) + $sram_short}] $column_x(5) \
    [expr {$column_x(3) + $sram_short}] $corr_x] {
  core_blockage $left 0 $right $side
}

# The west strip, the channel and the east strip stay below 50% density, so
# that the late change and its spare cells fit beside the template macros,
# the resampler and the detection list.
set strip_density 45
core_blockage 0 0 $column_x(1) $side $strip_density
core_blockage [expr {$column_x(2) + $sram_short}] 0 $column_x(3) $side $strip_density
core_blockage [expr {$column_x(5) + $sram_short}] 0 $side $side $strip_density

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# The pads' ring nets take the supply names when they abut.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset 140

proc pad_of_port {name} {
  set bterm [$::block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

# Supply pads carry no port, so each side takes the next one of each kind in
# name order, or the one whose name gives its side.
set supply_pads [dict create]
foreach kind {Vdd Vss IOVdd IOVss} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind"} { lappend insts [$inst getName] }
  }
  set insts [lsort -dictionary $insts]
  foreach edge {north east south west} {
    set named [lsearch -inline -nocase $insts *$edge*]
    if {$named eq ""} { set named [lindex $insts 0] }
    set insts [lsearch -all -inline -not -exact $insts $named]
    dict set supply_pads $edge [string toupper $kind] $named
  }
}

proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$name\[$bit\]" }
  return $names
}

# Places pads in order, evenly over a stretch of a side given in core
# coordinates along the row's direction (west to east, south to north).
proc place_pad_group {side names first last} {
  set row    IO_[string toupper $side]
  set count  [llength $names]
  set pitch  [expr {($last - $first) / double($count)}]
  if {$pitch < 81.0} { error "pads on the $side side need [expr {81 * $count}] um" }
  set offset [expr {$side eq "north" || $side eq "south" ? $::core_x : $::core_y}]
  set index 0
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [pad_of_port $name] }
    set centre [expr {$offset + $first + ($index + 0.5) * $pitch}]
    place_pad -row $row -location [expr {round($centre - 40.0)}] [$inst getName]
    incr index
  }
}

proc supply {side kind} { return [dict get $::supply_pads $side $kind] }

# Signal pads keep the order of the port table, running counterclockwise as
# the package pins are numbered. The north signals stand over the centre
# region, where the SPI and register file sit and the clock tree starts; the
# transmit pads stand under the rows beside the partition.
set row_span_lo [expr {-$margin_x + 320.0}]
set row_span_hi [expr {$side + $margin_x - 320.0}]
set centre_lo   [expr {$column_x(3) + $sram_short}]
set centre_hi   $column_x(4)
set transmit_lo [expr {$corr_x + $corr_width - 80.0}]
set transmit_hi [expr {$column_x(4) + 80.0}]

place_pad_group west [lreverse [concat \
  [bits adc_data 11 7] [supply west VDD] [supply west VSS] [bits adc_data 6 2] \
  [supply west IOVDD] [supply west IOVSS] [bits adc_data 1 0] adc_ovr adc_clk]] \
  $row_span_lo $row_span_hi

place_pad_group south [list [supply south VDD] [supply south VSS]] \
  [expr {$corr_x + $corr_width / 2 - 100.0}] [expr {$corr_x + $corr_width / 2 + 100.0}]
place_pad_group south {tx_p tx_n tx_en} $transmit_lo $transmit_hi
place_pad_group south [list [supply south IOVDD] [supply south IOVSS]] \
  [expr {$transmit_hi + 20.0}] [expr {$transmit_hi + 220.0}]

place_pad_group east [concat \
  [bits host_data 7 4] [supply east IOVDD] [supply east IOVSS] [bits host_data 3 0] \
  [supply east VDD] [supply east VSS] host_valid host_frame host_irq host_clk] \
  $row_span_lo $row_span_hi

set centre_mid [expr {($centre_lo + $centre_hi) / 2.0}]
place_pad_group north [lreverse {spi_sck spi_cs_n spi_mosi spi_miso rst_n clk test_mode scan_en}] \
  [expr {$centre_mid - 360.0}] [expr {$centre_mid + 360.0}]
place_pad_group north [list [supply north VDD] [supply north VSS]] \
  [expr {$centre_mid - 580.0}] [expr {$centre_mid - 380.0}]
place_pad_group north [list [supply north IOVDD] [supply north IOVSS]] \
  [expr {$centre_mid + 380.0}] [expr {$centre_mid + 580.0}]

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads [$inst getName] }
}
place_bondpad -bond bondpad_70x70 $pads -offset {5.0 -70.0}
remove_io_rows

write_db $level_dir/1_floorplan.odb
