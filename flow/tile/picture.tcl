# ===========================================================================
# picture.tcl : PNG of the placed tile for the run records
# ===========================================================================

# Run under a display: xvfb-run openroad -gui -no_splash -exit picture.tcl

set build_dir [file normalize $::env(BUILD_DIR)]
set stage place
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }
read_db $build_dir/$stage.odb

# Cells, banks and pins; the power grid and routing tracks hide the cells
# Placed: M5 straps only. Routed: every routing layer
gui::set_display_controls "Layers/*" visible [expr {$stage ne "place"}]
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area [list -2 -2 [expr {[$die xMax] / $unit + 2}] [expr {[$die yMax] / $unit + 2}]]
gui::fit

# Under Xvfb the first image after loading can fail before the view is
# drawn, so it is written a second time when missing.
foreach attempt {1 2} {
  if {![file exists $::env(PICTURE)]} {
    save_image -area $area -width 1000 $::env(PICTURE)
  }
}
if {![file exists $::env(PICTURE)]} {
  error "picture: no image written"
}
