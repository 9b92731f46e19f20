# ===========================================================================
# mirror.tcl : optimize_mirroring on a database read from disk
# ===========================================================================
#
# Run by fresh_mirroring (mirroring.tcl) in a session of its own. Reads
# MIRROR_IN, mirrors cells to shorten wire, and writes each cell whose
# orientation changed as "name orient x y" (the origin in DBU) to
# MIRROR_OUT. On a database read from disk the command gave the same
# result in every run; run in the session that built the database, after
# the tree and repair, it did not (see fresh_mirroring).

read_db $::env(MIRROR_IN)
set_thread_count 8
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set out [open $::env(MIRROR_OUT) w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "mirror: $name was not in the database read" }
  if {[$inst getOrient] ne [dict get $before $name]} {
    lassign [$inst getOrigin] x y
    puts $out [list $name [$inst getOrient] $x $y]
    incr changed
  }
}
close $out
puts "mirror: $changed cells mirrored"
