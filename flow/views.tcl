# ============================================================================
# views.tcl : hand-off netlist, abstract, parasitics and timing model
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/spef_corner.tcl

set database $::env(VIEWS_DB)
set out_dir  $::env(VIEWS_OUT)
set step     $::env(VIEWS_STEP)

if {![file exists $database]} {
  error "views: no database $database"
}

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $database
  write_verilog $out_dir/$level.v
  if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  }
  exit
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the timing model of every
# corner would get the slow corner's clock-to-output. The platform's rules
# hold a single process corner; each corner's file is that extraction with
# the corner's capacitance unit (spef_corner.tcl).
read_views 0
read_db $database
source $platform/setRC.tcl

# The extraction is written under the corner's name, since make -j runs the
# corners' sessions side by side in one folder.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set extracted $out_dir/${level}_${corner}_extracted.spef
write_spef $extracted
spef_for_corner $extracted $corner $out_dir/${level}_$corner.spef
file delete $extracted
if {![info exists ::env(VIEWS_SDC)]} { exit }

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# and the board's drive belongs to whoever reads the model, so the model is
# written from a copy of the functional SDC without set_driving_cell.
set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "$::env(VIEWS_SDC): no single set_driving_cell"
}
set model_sdc $out_dir/${level}_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel

read_sdc $model_sdc
file delete $model_sdc

# write_timing_model ties a clock generated on an output port to the port
# itself, and it fills each edge and transition that has no path with a
# figure of no path (host_clk got a falling-edge arc of -8.40 ns). The
# generated clock is removed, so the port is timed as a register output
# with one arc from clk that holds the rise and fall of its real path.
foreach clock [get_clocks -quiet -filter is_generated] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      puts "views: generated clock [get_name $clock] on output [get_full_name $port] left out of the model"
      delete_generated_clock $clock
      break
    }
  }
}

set_propagated_clock [all_clocks]
read_spef $out_dir/${level}_$corner.spef

# Arc order, set by flow/views_model.py
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $out_dir/${level}_${corner}_written.lib
