# ===========================================================================
# settings.tcl : icp_top session setup on the shared platform
# ===========================================================================

source [file join [file dirname [info script]] .. common openroad.tcl]

# Scan RAM views. The scan RAM has only a typical view, which serves both
# corners under the SDC's wider derate.
set ram_lef $lef_dir/fakeram_256x128.lef
set ram_lib $lib_dir/fakeram_256x128.lib
read_lef $ram_lef

# Tile views: its abstract, and its Liberty once the tile flow has written
# it (TILE_LIBERTY names one file a corner with %s for the corner)
set tile_lef $::env(TILE_LEF)
read_lef $tile_lef

set tile_timing [expr {[info exists ::env(TILE_LIBERTY)] && $::env(TILE_LIBERTY) ne ""}]
foreach corner $corners {
  read_liberty -corner $corner $ram_lib
  if {$tile_timing} {
    read_liberty -corner $corner [format $::env(TILE_LIBERTY) $corner]
  }
}

# Global routing layer adjustments, read by the router and by the
# routability-driven placer alike. A quarter of the tracks of M2 to M5 is
# held back for pin access and vias; M6 and M7 keep 10%.
proc set_top_layer_adjustments {} {
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.10
}
