# ============================================================================
# read_sinks.tcl : DOUT pins of the SRAM macros and their sinks
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach file $::env(SRAM_LIBS) { read_liberty $file }
read_db $::env(SRAM_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_stages 20

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Buffers and inverters by their Liberty function, so delay cells count as
# buffers
set passing {}
proc passing_kind {master} {
  global passing
  set name [$master getName]
  if {![dict exists $passing $name]} {
    set cell [get_lib_cells -quiet */$name]
    set kind -
    if {$cell ne "" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set kind inverter
    }
    dict set passing $name $kind
  }
  return [dict get $passing $name]
}

proc micron {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {- -}
  }
  return [list [micron $x] [micron $y]]
}

proc say {args} { puts "sram: [join $args { }]" }

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Loads of a net, followed through buffers and inverters to the first cell
# that is neither
proc trace {net macro pin through inversions} {
  global registers max_stages
  set chain [expr {$through eq "" ? "-" : [join $through ,]}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    say end $macro $pin port [$port getName] - - - - $inversions $chain
  }
  if {$loads eq "" && [llength [$net getBTerms]] == 0} {
    say end $macro $pin open [$net getName] - - - - $inversions $chain
  }
  foreach load $loads {
    set inst [$load getInst]
    set master [$inst getMaster]
    set term [[$load getMTerm] getName]
    set kind [passing_kind $master]
    if {$kind ne "-" && [llength $through] < $max_stages} {
      set after {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend after [$iterm getNet]
        }
      }
      set next [concat $through [list [$inst getName]]]
      if {[llength $after] != 1} {
        say end $macro $pin open [$inst getName] [$master getName] $term - - $inversions [join $next ,]
        continue
      }
      trace [lindex $after 0] $macro $pin $next [expr {$inversions + ($kind eq "inverter")}]
      continue
    }
    set sort [expr {[dict exists $registers [$inst getName]] ? "register" : "logic"}]
    say end $macro $pin $sort [$inst getName] [$master getName] $term {*}[centre $load] $inversions $chain
  }
}

# ----------------------------------------------------------------------------
# Macros and their DOUT pins
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]

foreach inst $macros {
  set macro [$inst getName]
  set douts {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lappend douts $iterm
    }
  }
  set box [$inst getBBox]
  say macro $macro [llength $douts] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
  foreach iterm $douts {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    say pin $macro $pin {*}[centre $iterm] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$net eq "NULL"} {
      say end $macro $pin open - - - - - 0 -
      continue
    }
    trace $net $macro $pin {} 0
  }
}
say done [llength $macros]
