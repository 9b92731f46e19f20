# ===========================================================================
# abstract.tcl : LEF abstract of the top with its notch
# ===========================================================================

set design   $::env(DESIGN)
set database $::env(HANDOFF_DB)
set lef_out  $::env(HANDOFF_LEF)

set_thread_count 2
read_db $database
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $lef_out.bloated

# The bloated obstructions leave out the cut layers, so the layout's own
# obstructions (the notch, on every routing and cut layer) are added to
# the OBS section as they stand.
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;" \
    [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

set input [open $lef_out.bloated]
set text [read $input]
close $input

set obs_end "\n  END\nEND $design\n"
if {[string first "\n  OBS\n" $text] < 0 || [string first $obs_end $text] < 0} {
  error "abstract: no OBS section at the end of $design in the written LEF"
}
set at [string last $obs_end $text]
set text "[string range $text 0 $at][join $obstructions \n][string range $text $at end]"

set output [open $lef_out w]
puts -nonewline $output $text
close $output
file delete $lef_out.bloated
puts "abstract: [llength $obstructions] layout obstructions added to $lef_out"
