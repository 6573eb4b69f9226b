# ============================================================================
# route_picture.tcl : layout picture of a routed level
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
set stage [expr {[info exists ::env(PNR_STAGE)] ? $::env(PNR_STAGE) : "final"}]
read_db $level_dir/$stage.odb

# Metal1 rails and fill would hide the cells, so the routing layers above
# them and the TopMetal1 straps are drawn.
set options {}
foreach {control visible} {
  Layers/Metal1 false
  Layers/Via1 false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}

# The longer side gets 1,000 pixels
set die [[ord::get_db_block] getDieArea]
set width [expr {int(1000.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width {*}$options $::env(PNR_PICTURE)
