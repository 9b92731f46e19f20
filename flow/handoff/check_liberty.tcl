# ===========================================================================
# check_liberty.tcl : port timing of the routed block at one corner
# ===========================================================================

# Prints the block's own figures for every arc that write_timing_model
# makes, for check_liberty.py to hold against the Liberty view. The view
# writer sets derates and external loads aside, so they are set aside here
# too. A model arc is a path delay plus the check's margin, less the clock
# latency at the register, with no uncertainty; a set_max_delay path from
# an input becomes an ordinary setup arc.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
if {$::env(DESIGN) eq "icp_top"} {
  source $flow_dir/top/settings.tcl
} else {
  source $flow_dir/common/openroad.tcl
}
set_thread_count 2

if {[llength $corners] != 1} {
  error "check_liberty: load exactly one corner, not $corners"
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
run_strict "read_sdc" read_sdc $::env(HANDOFF_VIEW_SDC)

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set_input_transition 0 [get_ports $clock_ports]
read_spef $::env(HANDOFF_SPEF)

unset_timing_derate
set_load 0 [all_outputs]

proc ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

foreach port [all_inputs] {
  puts "liberty: port [get_full_name $port] input"
}
foreach port [all_outputs] {
  puts "liberty: port [get_full_name $port] output"
}

# ---------------------------------------------------------------------------
# Setup and hold at inputs
# ---------------------------------------------------------------------------

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  # The view keeps the largest margin of each clock over every path
  # group, set_max_delay paths among them
  set margins [dict create]
  foreach edge {rise fall} {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      # Each search frees the path ends of the one before, so every end
      # is read before the next clock's search
      foreach capture [all_clocks] {
        foreach end [find_timing_paths -${edge}_from $port -to $capture -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_output_delay]} continue
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue

          # Point arrivals leave out the launch edge, which is a period late
          # where an input on clk reaches a register on clk_lite
          set points [get_property $end points]
          set data [expr {[get_property [lindex $points end] arrival]
                          - [get_property [lindex $points 0] arrival]}]
          set latency [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          if {$side eq "max"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          set key [list [get_full_name [lindex [get_property $clock sources] 0]] $check $edge]
          if {![dict exists $margins $key] || [dict get $margins $key] < $value} {
            dict set margins $key $value
          }
        }
      }
    }
  }
  dict for {key value} $margins {
    puts [format "liberty: arc %s %s %s %s %.4f" $name {*}$key $value]
  }
}

# ---------------------------------------------------------------------------
# Clock to output
# ---------------------------------------------------------------------------

foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set net [$net getName]
  sta::redirect_string_begin
  report_net -digits 4 $net
  set net_report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $net_report -> load]} {
    error "check_liberty: no capacitance for the net of $name in: $net_report"
  }
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 \
                   -endpoint_path_count 1] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} continue
      set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
      puts [format "liberty: arc %s %s clock_to_output %s %.4f %s" $name $clock_port \
              $edge [ps [$end data_arrival_time]] $load]
    }
  }
}
puts "liberty: done"
