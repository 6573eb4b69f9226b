# ============================================================================
# abstract_ecr_corr.tcl : partition abstract LEF and timing view
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/spef_corner.tcl
set stage $::env(PNR_STAGE)

if {$::env(PNR_VIEW) eq "lef"} {
  load_stage $stage
  write_abstract_lef -bloat_occupied_layers $level_dir/ecr_corr.lef
  exit
}

# The top's sign-off reads this view with the platform's standard cell
# views, so the view is computed with them too.
read_liberty $signoff_stdcell_lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
read_db $level_dir/$stage.odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# and computes each input constraint at the slew that the SDC gives the
# input. The view's SDC therefore drives no port. The clock pin gets the
# slew that the top's own branch gives it, and each data input is written
# at every slew of the table below.
set channel [open $::env(PNR_SDC)]
set text [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "$::env(PNR_SDC): no single set_driving_cell"
}

# scan_en is left free, so that the view carries the scan enable's setup
# and hold for the top's shift mode. The top's functional mode holds the
# pin low, which turns those arcs off there.
if {[regsub -all -line {^set_case_analysis 0 \[get_ports scan_en\]$} $text {} text] != 1} {
  error "$::env(PNR_SDC): no single case analysis on scan_en"
}
set view_sdc $level_dir/ecr_corr_view_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# Clock pin slew, ns: the top's last branch buffer (sg13g2_buf_8) stands
# beside the pin and drives about 0.02 pF into the partition's clock input
# buffer, at 0.1 ns of input slew (the platform's views)
set clock_pin_slew [dict create slow 0.039 typ 0.027 fast 0.020]

# Input slews, ns, from a strong driver to the slowest pin of the routed
# top (scan_in[0] at 1.1 ns, slow corner)
set input_slews {0.02 0.05 0.10 0.20 0.35 0.60 1.00 1.50}

# ----------------------------------------------------------------------------
# Routed partition
# ----------------------------------------------------------------------------

# The routed database has its tree and extracted wires, with the corner's
# capacitance unit as sign-off gives it
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]
spef_for_corner $level_dir/final.spef $corner $level_dir/ecr_corr_$corner.spef
read_spef $level_dir/ecr_corr_$corner.spef

set slew_dir $level_dir/abstract_$corner
file delete -force $slew_dir
file mkdir $slew_dir

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The views are written first, with the SDC as read. A view written after
# the settings below were made gave every clock-to-output arc about
# 0.22 ns more than the flat path at the slow corner.
set manifest [open $slew_dir/slews.txt w]
set index 0
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name ecr_corr_$corner -cell_name ecr_corr $slew_dir/slew_$index.lib
  puts $manifest "$slew $slew_dir/slew_$index.lib $slew_dir/underated_$index.tsv $slew_dir/derated_$index.tsv"
  incr index
}
close $manifest

# ----------------------------------------------------------------------------
# Input constraints with on-chip variation
# ----------------------------------------------------------------------------

# write_timing_model leaves out the SDC's timing derates. The top applies
# its own to the view's clock-to-output arcs, but never to a constraint, so
# a view's setup at an input read about 0.1 ns less than the flat path at
# the slow corner. Each input's setup and hold is therefore timed here,
# derated and not, from an input delay of zero at the clock port's edge:
# setup is the period less the worst setup slack, and hold the negated
# worst hold slack, with no uncertainty. The merge checks the underated
# figures against the view's and writes the derated ones.
sta::set_recovery_removal_checks_enabled 1
set_clock_uncertainty 0 [get_clocks core_clk]
set_input_delay 0.0 -clock core_clk [all_inputs -no_clocks]
set period [get_property [get_clocks core_clk] period]

proc worst_slack {port edge min_max} {
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc write_constraints {file} {
  set channel [open $file w]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      set setup [worst_slack $port $edge max]
      set hold  [worst_slack $port $edge min]
      if {$setup ne ""} {
        puts $channel [format "%s\tsetup\t%s\t%.5f" [get_full_name $port] $edge [expr {$::period - $setup}]]
      }
      if {$hold ne ""} {
        puts $channel [format "%s\thold\t%s\t%.5f" [get_full_name $port] $edge [expr {-$hold}]]
      }
    }
  }
  close $channel
}

set index 0
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_constraints $slew_dir/derated_$index.tsv
  incr index
}

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0

set index 0
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_constraints $slew_dir/underated_$index.tsv
  incr index
}
