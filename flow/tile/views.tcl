# ===========================================================================
# views.tcl : Liberty timing view of the tile at one corner
# ===========================================================================

# Run once per corner with CORNERS set to that corner alone. With several
# corners loaded the fast view takes the slow clock-to-output, which hides
# hold misses at the top.

source [file join [file dirname [info script]] .. common openroad.tcl]

if {[llength $corners] != 1} {
  error "views: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]

read_db $build_dir/final.odb
set ::clock_tree_built 1

# The view is written from the flow SDC without its set_driving_cell line:
# a driving cell on clk is counted into every arc of the view (about 25 ps),
# which would make hold into the tile read that much better at the top than
# flat. The top drives the tile's pins from its own tree and stations.
set sdc_in  [open $repo_dir/constraints/$design.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set removed [regsub -all -line {^set_driving_cell .*$} $sdc_text {} view_sdc_text]
if {$removed != 1} {
  error "views: expected one set_driving_cell line in $design.sdc, found $removed"
}
set sdc_out [open $build_dir/views_$corner.sdc w]
puts $sdc_out $view_sdc_text
close $sdc_out
run_strict "read_sdc" read_sdc $build_dir/views_$corner.sdc
set_input_transition 0 [get_ports clk]

# The timer sees extracted values only through a SPEF
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# Pin limits
source $flow_dir/handoff/port_pins.tcl
write_port_pins $build_dir/views_$corner.ports
set limits_status [catch {
  exec $::env(PYTHON) $flow_dir/handoff/view_limits.py --view $build_dir/${design}_$corner.lib \
    --ports $build_dir/views_$corner.ports --spef $build_dir/final.spef \
    --report $build_dir/views_$corner.limits {*}[concat [cell_libs $corner] $macro_libs]
} limits_text]
puts $limits_text
if {$limits_status} {
  file delete $build_dir/${design}_$corner.lib
  error "views: no pin limits for the $corner view"
}
