# ===========================================================================
# port_pins.tcl : each signal port's net and cell pins
# ===========================================================================

# Lines "port NAME DIRECTION NET" and "pin PORT MASTER TERMINAL DIRECTION",
# read by view_limits.py
proc write_port_pins {path} {
  set out [open $path w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    puts $out "port $name [string tolower [$bterm getIoType]] [$net getName]"
    foreach iterm [$net getITerms] {
      puts $out "pin $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
  }
  close $out
}
