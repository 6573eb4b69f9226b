# ============================================================================
# ci_check.tcl : constraint, macro and supply checks of a placed stage
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
load_stage $::env(PNR_STAGE)

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures {}
set report   $level_dir/ci_$::env(PNR_STAGE)

proc fail {text} {
  lappend ::failures $text
  puts "ci: FAIL $text"
}

proc lines_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [string trim $text] "\n"]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read, above all an object that matches
# nothing, fails the check.
tee -quiet -file $report.sdc.log { read_constraints }
foreach line [lines_of $report.sdc.log] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} { fail "SDC: $line" }
}

# The functional SDC holds scan_en at 0, so the scan inputs (SCD) of the
# scan flops have no check in this mode; the shift SDC times them. Any other
# unconstrained endpoint fails.
tee -quiet -file $report.setup.log { check_setup -verbose -unconstrained_endpoints }
set scan_inputs 0
set unconstrained 0
foreach line [lines_of $report.setup.log] {
  set pin [string trim $line]
  if {![regexp {^\S+/\S+$|^\S+$} $pin] || [string match *unconstrained* $line]} { continue }
  if {[string match */SCD $pin]} {
    incr scan_inputs
  } else {
    incr unconstrained
    if {$unconstrained <= 20} { fail "unconstrained endpoint $pin" }
  }
}
puts "ci: $scan_inputs scan inputs and $unconstrained other endpoints unconstrained"
if {$unconstrained > 20} { fail "[expr {$unconstrained - 20}] more unconstrained endpoints" }

# ----------------------------------------------------------------------------
# Macros, pads and pins
# ----------------------------------------------------------------------------

# Every macro and pad is placed and fixed inside the die, on the
# manufacturing grid, clear of every other; every port has a pin on the
# die edge.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die  [$block getDieArea]
set fixed {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "BLOCK" && ![string match PAD* $type]} { continue }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || \
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] is outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "[$inst getName] is off the manufacturing grid" }
  lappend fixed $inst
}
for {set first 0} {$first < [llength $fixed]} {incr first} {
  set a [[lindex $fixed $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $fixed]} {incr second} {
    set b [[lindex $fixed $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $fixed $first] getName] overlaps [[lindex $fixed $second] getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && \
      [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
    fail "pin of [$bterm getName] is not on the die edge"
  }
}
puts "ci: [llength $fixed] macros and pads, [llength [$block getBTerms]] ports"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
# Cells are not legal yet, so the grid is checked on its own, without the
# rails' connections to them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "grid of $net: $message" }
}
puts "ci: $open_supplies supply pins on no net"

if {[llength $failures] > 0} {
  puts "ci: [llength $failures] failures in $level $::env(PNR_STAGE)"
  exit 1
}
puts "ci: $level $::env(PNR_STAGE) passes"
