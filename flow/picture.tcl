# ============================================================================
# picture.tcl : layout picture of one stage's database
# ============================================================================

source [file dirname [info script]]/pnr_libs.tcl
read_db $level_dir/$::env(PNR_STAGE).odb

# Signal nets and the rails hide the floorplan, so cells, macros, pins,
# blockages and the upper grid are drawn.
set options {}
foreach {control visible} {
  Nets/Signal false
  Nets/Clock false
  Layers/Metal1 false
  Layers/Via1 false
  Misc/Instances/Blockages true
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}

# The longer side gets 1,000 pixels, enough to draw each cell
set die [[ord::get_db_block] getDieArea]
set width [expr {int(1000.0 * min(1.0, double([$die dx]) / [$die dy]))}]

if {[info exists ::env(PNR_AREA)]} {
  save_image -area $::env(PNR_AREA) -width 800 {*}$options $::env(PNR_PICTURE)
} else {
  save_image -width $width {*}$options $::env(PNR_PICTURE)
}
