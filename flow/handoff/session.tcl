# ===========================================================================
# session.tcl : corners and libraries of a hand-off session
# ===========================================================================

# Sequential views come from the copies without the ICG arc condition
# (clock_gate_liberty.py) in HANDOFF_LIBERTY. The tile's own Liberty is
# named by TILE_LIBERTY, one file a corner with %s for the corner.
proc load_corners {corners} {
  global lib_dir design
  set_thread_count 2
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set files {}
    foreach file [cell_libs $corner] {
      if {[string match *_SEQ_* [file tail $file]]} {
        set file $::env(HANDOFF_LIBERTY)/[file tail $file]
      }
      lappend files $file
    }
    if {$design eq "icp_top"} {
      lappend files $lib_dir/fakeram_256x128.lib [format $::env(TILE_LIBERTY) $corner]
    } else {
      lappend files $lib_dir/fakeram_256x64.lib
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}
