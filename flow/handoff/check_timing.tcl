# ===========================================================================
# check_timing.tcl : hand-off netlist, SPEF and SDC read back in sta
# ===========================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl

set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)


suppress_msg 1212

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Sequential views come from the copies without the ICG arc condition
foreach file [cell_libs $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file $::env(HANDOFF_LIBERTY)/[file tail $file]
  }
  read_liberty $file
}
if {$design eq "icp_top"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $::env(HANDOFF_TILE_LIB)
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ---------------------------------------------------------------------------

read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A driver without parasitics is accepted only where its net has no load
# (clock tree dummy loads, unwired SRAM read bits, unused port bits)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  # A port's net bears its name, and an unconnected pin gives the net NULL
  set net NULL
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]]
                     + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    incr loaded
    puts "timing: unannotated_loaded $name"
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $loaded + $unloaded} {
  error "check_timing: unread parasitic annotation report"
}
puts "timing: unannotated $unloaded unloaded $loaded loaded"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach side {max min} {
  puts [format "timing: worst %s %.6f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts "timing: done"
