# ============================================================================
# picture.tcl : layout picture of one stage's database
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
read_db $level_dir/$::env(PNR_STAGE).odb

# Signal nets hide the floorplan, so only cells, macros, blockages and the
# supply grid are drawn.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock"  visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(PNR_AREA)]} {
  save_image -area $::env(PNR_AREA) -width 1000 $::env(PNR_PICTURE)
} else {
  save_image -width 1000 $::env(PNR_PICTURE)
}
