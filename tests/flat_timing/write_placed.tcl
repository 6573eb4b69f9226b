# ============================================================================
# write_placed.tcl : netlist and estimated SPEF of a placed database
# ============================================================================

# Writes DIR/layout/final.v and DIR/parasitics/{slow,fast}.spef in the layout
# of a sign-off folder, so that run.py reads a placed database as it reads
# a finished one. Both corners get the same placement estimate.
set database  $::env(FLAT_DATABASE)
set out       $::env(FLAT_OUT)
set views     $::env(FLAT_VIEWS)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach file $views { read_liberty $file }
read_db $database
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v
estimate_parasitics -placement -spef_file $out/parasitics/slow.spef
file copy -force $out/parasitics/slow.spef $out/parasitics/fast.spef
