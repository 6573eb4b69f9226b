# ============================================================================
# route_fill.tcl : filler cells ahead of detailed routing
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
source [file dirname [info script]]/place_lib.tcl

load_stage 9_antenna

# Plain fill only: the decap cells' Metal1 breaks M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
place_connect_supplies
check_placement -verbose
write_db $level_dir/10_fill.odb
