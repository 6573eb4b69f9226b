# ============================================================================
# supply_shapes.tcl : wires and vias of the supply nets, in um
# ============================================================================

read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set table [open $::env(GRID_SHAPES) w]
puts $table "net\tkind\tlayer\txmin\tymin\txmax\tymax\tcuts"

proc um {value} { return [format %.4f [expr {$value / double($::dbu)}]] }

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

      # A via lists its metal layers, lower first, and its cut count
      if {[$box isVia]} {
        set metals {}
        set cuts 0
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} { incr cuts } else { lappend metals [$layer getRoutingLevel] [$layer getName] }
        }
        set names [lmap {level name} [lsort -stride 2 -integer -unique $metals] { set name }]
        puts $table [join [list [$net getName] via [join $names -] {*}$edges $cuts] "\t"]
      } else {
        puts $table [join [list [$net getName] wire [[$box getTechLayer] getName] {*}$edges 0] "\t"]
      }
    }
  }
}

# Cell outlines, for the resistors inside cells' own supply pins: standard
# cells on Metal1, pads and macros on every routing layer
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set layers [expr {[string match CORE* [[$inst getMaster] getType]] ? {Metal1} : $routing_layers}]
  foreach layer $layers {
    puts $table [join [list - cell $layer {*}$edges 0] "\t"]
  }
}
close $table
puts "grid: shapes written"
