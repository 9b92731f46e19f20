# ===========================================================================
# congestion_picture.tcl : routing congestion map of the top's global route
# ===========================================================================

# Run under a display: xvfb-run openroad -gui -no_splash -exit with
# PICTURE_DB and PICTURE

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(PICTURE_DB)

# The same route as the global routing stage's, so the map shows its load
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20
global_route -allow_congestion -congestion_iterations 30

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area [list -2 -2 [expr {[$die xMax] / $unit + 2}] [expr {[$die yMax] / $unit + 2}]]
gui::fit

# Under Xvfb the first image after loading can fail before the view is
# drawn, so it is written a second time when missing
foreach attempt {1 2} {
  if {![file exists $::env(PICTURE)]} {
    save_image -area $area -width 1400 $::env(PICTURE)
  }
}
if {![file exists $::env(PICTURE)]} {
  error "congestion picture: no image written"
}
