# ============================================================================
# synth.tcl : Yosys synthesis of one level to the slow corner
# ============================================================================

yosys -import

set level      $::env(SYNTH_LEVEL)
set out_dir    $::env(SYNTH_OUT)
set rtl_files  $::env(SYNTH_FILES)
set blackboxes $::env(SYNTH_BLACKBOXES)
set threads    $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
read_liberty -lib -overwrite -setattr liberty_cell $pad_lib
read_liberty -lib -overwrite -setattr liberty_cell $sram_lib

# Pads would serve ABC as buffers, and the clock gates and the hold-time
# cells are placed by hand or by the back end only.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_dlygate4sd*} {
  lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list --top $level --threads $threads --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# A hardened level below keeps only its RTL ports. The front end copies its
# local parameters onto the instance, where they are not legal Verilog.
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Kit cells instantiated in the RTL (pads, SRAMs, clock gates, the SPI clock
# mux) stay exactly as written.
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $level -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flops take the names of their registers before mapping, so that the
# netlist lines up with the RTL in equivalence and in reports.
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use
opt

# The stock area script without its buffering step: the back end sizes and
# buffers the netlist against the placed wires. ABC reads the load in fF.
set constr $out_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $cell_lib {*}$dont_use -constr $constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.rpt check -mapped
tee -o $out_dir/synth_cells.rpt stat -liberty $cell_lib -liberty $sram_lib -liberty $pad_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
