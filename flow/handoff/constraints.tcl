# ===========================================================================
# constraints.tcl : hand-off SDC of one level, mode and corner
# ===========================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/common/platform.tcl
source $flow_dir/handoff/session.tcl

set design   $::env(DESIGN)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set spef     $::env(HANDOFF_SPEF)
set sdc_out  $::env(HANDOFF_SDC)

# One corner a session, as sign-off times them, so that each clock's
# reference register is the one nearest the mean arrival at that corner.
# One file for all three corners took another register, and the top's
# reset bound, timed from it, read 1.4 ps off sign-off at FF.
read_db $database
load_corners [list $corner]
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints as sign-off reads them
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
cd $repo_dir
foreach file [list constraints/$design.sdc constraints/${design}_$mode.sdc] {
  read_sdc $file
}

write_sdc -no_timestamp -digits 6 $sdc_out
