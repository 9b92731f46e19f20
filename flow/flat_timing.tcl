# ===========================================================================
# flat_timing.tcl : one flat sta session of icp_top and its tiles
# ===========================================================================

# Seen to fail on a bad input: see flat_timing.py, which starts this
# session once for each mode and corner and judges its log.

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/common/platform.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set task   $::env(FLAT_TASK)
set out    $::env(FLAT_OUT)
set label  ${mode}_$corner

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins
suppress_msg 1212
foreach lib [cell_libs $corner] {
  read_liberty $lib
}

# Both SRAMs have a typical view only, which the SDC derates by 10%
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design icp_top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The top's SPEF must be read first. Each tile SPEF read under -path then
# adds its part of every net that crosses the tile's edge to the network
# that the top's SPEF made for that net. In the other order the top's
# networks replace the tile's parts, and about 500 boundary nets (the
# clock among them) lose their wire on one side of the edge.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
  read_spef -path $instance $::env(FLAT_TILE_SPEF)
}

# A driver without parasitics is accepted only where its net has no load,
# since no wire delay is computed for it then: clock tree dummy loads, the
# SRAMs' unwired reserved read bits, unused port bits.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [open $out/${label}_${task}_unannotated.txt w]
puts $listing $annotation
set section ""
set unloaded 0
set loaded 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    set section full
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "partial"} {
    if {[regexp {^ \S} $line]} { incr partial }
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    # Loads are the other pins and ports on the driver's net. A port's
    # net bears its name, and an unconnected pin gives the net NULL.
    set loads -1
    set net NULL
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    if {$driver ne "" || [get_ports -quiet $name] ne ""} {
      set loads 0
      if {$net ne "" && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]]
                         + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      incr loaded
      puts $listing "loaded: $name ($loads loads)"
      puts "flat: unannotated_loaded $name"
    }
  } else {
    puts "flat: unparsed_annotation $line"
  }
}
close $listing
puts "flat: parasitics $unloaded $loaded $partial"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/icp_top.sdc
read_sdc $repo_dir/constraints/icp_top_$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so with scan_en at 1 every gated register would go untimed.
# In shift mode scan_en is left free: scan and functional paths are then
# all timed on the shift clock, a superset of the shift mode's own paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Registers that no clock reaches, and endpoints under no constraint, are
# not timed at all. In shift mode OpenSTA passes no edge through a clock
# gate whose test enable is held at 1, which would leave every gated
# register out of the slack below without a word.
if {$task eq "timing"} {
  with_output_to_variable unchecked { check_setup -verbose -no_clock -unconstrained_endpoints }
  set count 0
  foreach line [split $unchecked \n] {
    if {[string trim $line] eq ""} continue
    incr count
    puts "flat: unchecked [string trim $line]"
  }
  puts "flat: unchecked_count $count"
}

# Setup at the slow corner, hold at both
if {$task eq "timing"} {
  set sides min
  if {$corner eq "slow"} { set sides {max min} }
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    report_worst_slack -$side -digits 3
    report_tns -$side -digits 3
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/${label}_$check.rpt
  }
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Every register and SRAM clock pin with its clocks and its early and late
# rising arrival, in ps
if {$task eq "clocks"} {
  set sinks [all_registers -clock_pins]
  foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    lappend sinks [get_pins [get_full_name $ram]/clk]
  }
  set arrivals [open $out/${label}_arrivals.txt w]
  foreach pin $sinks {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals "[get_full_name $pin] $master [join [lsort $clocks] ,] $early $late"
  }
  close $arrivals
  puts "flat: arrivals [llength $sinks]"
}

puts "flat: end"
