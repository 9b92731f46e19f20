# ===========================================================================
# views.tcl : Liberty timing view of the top at one corner
# ===========================================================================

# Run once per corner with CORNERS set to that corner alone, as the tile's
# views are: with several corners loaded the fast view takes the slow
# clock-to-output.

source [file join [file dirname [info script]] .. top settings.tcl]
set_thread_count 2

if {[llength $corners] != 1} {
  error "views: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# Written from the flow SDC without its set_driving_cell line, for the
# reason given in the tile's own view script: a driving cell on the clock
# ports would be counted into every arc.
set sdc_in [open $repo_dir/constraints/$design.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set removed [regsub -all -line {^set_driving_cell .*$} $sdc_text {} view_sdc_text]
if {$removed != 1} {
  error "views: expected one set_driving_cell line in $design.sdc, found $removed"
}
set view_sdc $::env(HANDOFF_VIEW_SDC)
set sdc_out [open $view_sdc w]
puts $sdc_out $view_sdc_text
close $sdc_out
run_strict "read_sdc" read_sdc $view_sdc
set_input_transition 0 [get_ports {clk clk_lite}]

read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIB)

# Pin limits, as on the tile's views
source $flow_dir/handoff/port_pins.tcl
set port_table [file rootname $view_sdc].ports
write_port_pins $port_table
set view_libs [concat [cell_libs $corner] $ram_lib [format $::env(TILE_LIBERTY) $corner]]
set limits_status [catch {
  exec $::env(PYTHON) $flow_dir/handoff/view_limits.py --view $::env(HANDOFF_LIB) \
    --ports $port_table --spef $::env(HANDOFF_SPEF) \
    --report [file rootname $view_sdc].limits {*}$view_libs
} limits_text]
puts $limits_text
if {$limits_status} {
  file delete $::env(HANDOFF_LIB)
  error "views: no pin limits for the $corner view"
}
