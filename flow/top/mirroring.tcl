# ===========================================================================
# mirroring.tcl : icp_top cell mirroring in a session of its own
# ===========================================================================
#
# Sourced by the clock-tree stage. The placement stage keeps
# optimize_mirroring in place: there, a session of its own gave the same
# cells but not the same database as the release build.

# optimize_mirroring in a session of its own (mirror.tcl), on the
# database as written by the calling stage, and its orientations applied
# to that stage's cells. Run in the clock-tree stage itself, after the
# trees and repair, the command mirrored 19,929 cells in one run and
# 19,930 in another from the same placed database, and the layouts parted
# from there; on a database read from disk it gave the same cells in
# every run. STAGE names the files in the build folder.
set mirror_script [file join [file dirname [file normalize [info script]]] mirror.tcl]
proc fresh_mirroring {stage} {
  global build_dir mirror_script
  set in  $build_dir/${stage}_premirror.odb
  set out $build_dir/${stage}_mirror.txt
  set log $build_dir/${stage}_mirror.log
  file delete -force $out
  write_db $in
  if {[catch {exec env MIRROR_IN=$in MIRROR_OUT=$out [info nameofexecutable] -no_init -no_splash \
      -exit $mirror_script > $log 2>@1} message]} {
    error "$stage: mirroring session failed: $message (see $log)"
  }
  if {![file exists $out]} { error "$stage: the mirroring session wrote no $out" }
  set block [ord::get_db_block]
  set file [open $out]
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$stage: no cell $name for its mirrored orientation" }
    $inst setOrient $orient
    $inst setOrigin $x $y
    incr count
  }
  close $file
  file delete -force $in
  puts "$stage: $count cells mirrored in a session of their own"
  return $count
}
