# ===========================================================================
# check_port_budgets.tcl : tile pin timing at the top against budgets
# ===========================================================================

# One sta session a mode, started and judged by check_port_budgets.py. It
# prints one "budgets:" line for each fact and leaves the verdict to the
# driver.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/platform.tcl

set mode     $::env(BUDGET_MODE)
set tiles    {u_tile_nw u_tile_sw u_tile_ne u_tile_se}
set tile_lib $::env(BUDGET_TILE_LIB)

# ---------------------------------------------------------------------------
# Tile budgets
# ---------------------------------------------------------------------------

# The tile's SDC is evaluated in a child interpreter whose commands only
# record what it sets: the clock period and uncertainty, and each -max
# port delay with its targets and reference. A command that the reader does
# not know stops the session, so no budget can be skipped unseen.
proc read_tile_budgets {files mode} {
  set reader [interp create]
  $reader eval [list set ::env(SIGNOFF_MODE) $mode]
  $reader eval {
    set ::period {}
    set ::uncertainty 0
    set ::delays {}
    set ::clock_ports {}

    proc option {words name} {
      set index [lsearch -exact $words $name]
      if {$index < 0} { return "" }
      return [lindex $words [expr {$index + 1}]]
    }
    proc create_clock {args} {
      set ::period [option $args -period]
      foreach port [lindex $args end] { lappend ::clock_ports [lindex $port 1] }
    }
    proc set_clock_uncertainty {args} {
      if {"-setup" in $args} { set ::uncertainty [option $args -setup] }
    }
    proc get_ports {patterns} { return [lmap pattern $patterns { list port $pattern }] }
    proc get_clocks {names} { return $names }
    proc get_lib_cells {patterns} { return $patterns }
    proc all_inputs {args} {
      return [list [list inputs [expr {"-no_clocks" in $args}]]]
    }
    proc all_outputs {} { return [list [list outputs 0]] }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin MEAN] }
    foreach name {set_timing_derate set_driving_cell set_load set_case_analysis
                  set_propagated_clock set_input_transition} {
      proc $name {args} {}
    }
    # at_mean_arrival above stands for the sign-off helper; any other
    # file would go unread, so it stops the reader
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} { error "tile SDC sources $file" }
    }

    proc port_delay {direction words} {
      if {"-min" in $words} return
      set reference [expr {[option $words -reference_pin] eq "MEAN" ? "mean" : "clock"}]
      set values {}
      for {set i 0} {$i < [llength $words] - 1} {incr i} {
        set word [lindex $words $i]
        if {$word in {-clock -reference_pin -clock_fall -rise -fall -max -add_delay}} {
          if {$word in {-clock -reference_pin}} { incr i }
          continue
        }
        lappend values $word
      }
      if {[llength $values] != 1} { error "unparsed port delay: $words" }
      lappend ::delays [list $direction [lindex $values 0] $reference [lindex $words end]]
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  foreach file $files {
    if {![file readable $file]} { error "no tile SDC $file" }
    $reader eval [list tcl_source $file]
  }
  set budgets [list period [$reader eval {set ::period}] \
    uncertainty [$reader eval {set ::uncertainty}] \
    delays [$reader eval {set ::delays}] \
    clock_ports [$reader eval {set ::clock_ports}]]
  interp delete $reader
  return $budgets
}

set tile_sdc [list $::env(BUDGET_TILE_SDC) [format $::env(BUDGET_TILE_MODE_SDC) $mode]]
set budgets [read_tile_budgets $tile_sdc $mode]

set period      [dict get $budgets period]
set uncertainty [dict get $budgets uncertainty]
if {$period eq ""} { error "no clock in the tile SDC" }
puts "budgets: tile_clock $period $uncertainty"

# Budget of one pin: the last -max delay of its direction that names it
proc pin_budget {pin direction clock_ports delays} {
  set found {}
  foreach delay $delays {
    lassign $delay kind value reference targets
    if {$kind ne $direction} continue
    foreach target $targets {
      lassign $target type pattern
      if {$type eq "port" && [string match $pattern $pin]} { set found [list $value $reference] }
      if {$type eq "inputs" && $direction eq "input" && !($pattern && $pin in $clock_ports)} {
        set found [list $value $reference]
      }
      if {$type eq "outputs" && $direction eq "output"} { set found [list $value $reference] }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Tile insertion delay
# ---------------------------------------------------------------------------

# The view gives the earliest and latest register clock arrival behind the
# clk pin. The budgets count from the register nearest the mean, which
# lies between the two; the driver takes whichever bound reads worse.
set file [open $tile_lib]
set text [read $file]
close $file
foreach side {min max} {
  set pattern [format {pin\("clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $text -> insertion($side)]} {
    error "no ${side}_clock_tree_path on the clk pin of $tile_lib"
  }
}
puts "budgets: insertion $insertion(min) $insertion(max)"

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

suppress_msg 1212
foreach lib [cell_libs slow] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $tile_lib
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design icp_top
read_spef $::env(BUDGET_TOP_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(BUDGET_TOP_SDC)
read_sdc [format $::env(BUDGET_TOP_MODE_SDC) $mode]

# With scan_en held at 1, OpenSTA passes no edge through a clock gate, and
# the port delays' reference register sits behind one: the scan ports, and
# the tile scan pins behind them, would have no arrival at all. scan_en is
# left free in shift, as in flat timing, which times a superset.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Nets at tile pins whose driver the SPEF left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_name [get_cells -of_objects $pin]] in $tiles} {
      puts "budgets: unannotated $name"
      incr missing
      break
    }
  }
}
puts "budgets: unannotated_count $missing"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# A pin's property at one edge, or none where no path reaches it (the
# timer gives -INF or INF there)
proc edge_value {pin property edge} {
  set value [get_property $pin ${property}_$edge]
  if {[string is double -strict $value] && abs($value) < 1e20} { return $value }
  return none
}

# Latest arrival over both edges
proc latest_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [edge_value $pin arrival_max $edge]
    if {$value ne "none"} { lappend values $value }
  }
  if {![llength $values]} { return none }
  return [tcl::mathfunc::max {*}$values]
}

# Earliest required time over both edges, as each edge's arrival plus its
# slack
proc earliest_required {pin} {
  set values {}
  foreach edge {rise fall} {
    set arrival [edge_value $pin arrival_max $edge]
    set slack [edge_value $pin slack_max $edge]
    if {$arrival ne "none" && $slack ne "none"} { lappend values [expr {$arrival + $slack}] }
  }
  if {![llength $values]} { return none }
  return [tcl::mathfunc::min {*}$values]
}

# The register at the far end of the worst path through a pin
proc far_register {pin direction} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { return - }
  if {$direction eq "input"} {
    return [get_full_name [get_property $path startpoint]]
  }
  return [get_full_name [get_property $path endpoint]]
}

foreach tile $tiles {
  set cell [get_cells $tile]
  set clock_pin [get_pins $tile/clk]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  puts "budgets: clock $tile $clock_early $clock_late"

  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in [dict get $budgets clock_ports]} continue
    if {$direction ni {input output}} {
      puts "budgets: skipped $tile $name $direction"
      continue
    }
    set budget [pin_budget $name $direction [dict get $budgets clock_ports] [dict get $budgets delays]]
    if {![llength $budget]} {
      puts "budgets: pin $tile $name $direction nobudget"
      continue
    }
    lassign $budget delay reference
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      puts "budgets: pin $tile $name $direction unconnected"
      continue
    }
    set logic [sta::pin_sim_logic_value $pin]
    if {$logic in {0 1}} {
      puts "budgets: pin $tile $name $direction constant $logic"
      continue
    }
    set arrival [latest_arrival $pin]
    if {$arrival eq "none"} {
      puts "budgets: pin $tile $name $direction untimed"
      continue
    }
    set required none
    if {$direction eq "output"} {
      set required [earliest_required $pin]
    }
    puts [format "budgets: pin %s %s %s timed %s %s %s %s %s" $tile $name $direction \
      $arrival $required $delay $reference [far_register $pin $direction]]
  }
}

puts "budgets: end"
