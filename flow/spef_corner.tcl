# ============================================================================
# spef_corner.tcl : corner copies of one extraction
# ============================================================================

# The extraction rules hold a single process corner. Sign-off extracts
# with the same rules and gives its slow corner 1.12 times and its fast
# corner 0.88 times that capacitance, as the C_UNIT line of each of its
# SPEF files states. The flow's corner files are copies of its one
# extraction with the same units, so that repair and the hand-off views see
# what sign-off sees. With one file for both corners, two ECO runs read
# setup 0.43 to 0.55 ns better than sign-off on the same layout.
set spef_cap_scale [dict create slow 1.12 typ 1 fast 0.88]

proc spef_for_corner {spef corner out} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set unit "*C_UNIT [dict get $::spef_cap_scale $corner] PF"
  if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled] != 1} {
    error "$spef: no single capacitance unit of 1 PF"
  }
  set channel [open $out w]
  puts -nonewline $channel $scaled
  close $channel
}
