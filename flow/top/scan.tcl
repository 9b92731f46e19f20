# ===========================================================================
# scan.tcl : scan flop swap and placement-ordered chains
# ===========================================================================

# The tiles' chains pass through scan_in[15:0] and scan_out[15:0] in the
# RTL. The top's own flops form chains 16 to 19: three on clk, one on
# clk_lite. The reset synchronizers' asynchronous stages stay plain flops,
# off the chains.
set top_chains_clk      {16 17 18}
set top_chain_clk_lite  19

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Each DFFHQNx1..x3 becomes the SDFHx cell of the same drive. Both have only
# QN, so function and polarity stay as synthesized. SE joins scan_en; SI
# stays open until the chains are stitched after global placement.
proc swap_scan_flops {} {
  global scan_flop
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set scan_net [$block findNet scan_en]
  set swapped  0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster [format $scan_flop $drive]] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
  }

  # Only the synchronizers' first two stages may stay without a scan twin
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} continue
    if {[string match DFFASRHQN* $master_name] &&
        [regexp {^u_reset_sync(_lite)?[./]stage} [$inst getName]]} {
      incr kept
      continue
    }
    error "swap_scan_flops: [$inst getName] ($master_name) has no scan twin"
  }
  puts "scan: $swapped flops replaced by scan flops, $kept synchronizer stages kept"
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops as a loop that starts and ends at the west edge: east along
# the northern half, back west along the southern half.
proc loop_order {flops} {
  set placed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend placed [list $x $y $inst]
  }
  set by_y [lsort -integer -index 1 $placed]
  set middle [lindex $by_y [expr {[llength $by_y] / 2}] 1]
  set north {}
  set south {}
  foreach entry $placed {
    if {[lindex $entry 1] >= $middle} { lappend north $entry } else { lappend south $entry }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $north] { lappend order [lindex $entry 2] }
  foreach entry [lsort -integer -decreasing -index 0 $south] { lappend order [lindex $entry 2] }
  return $order
}

# Loop order by clock net: the flops of one clock net stay together, the
# nets in loop order of their centres, each net's flops in loop order.
# Stitched by place alone, 4,133 of 6,867 links joined flops of different
# clock nets, mostly among the result merge's 32 gated branches, whose
# arrivals differ after the trees; their shift paths then took 4,503
# hold buffers. Kept to a clock net, 133 links cross and the trees'
# stage put in 1,414 (runs/top_global_route.rst).
proc loop_order_by_clock {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {name members} $groups {
    set sx 0; set sy 0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    lappend placed [list [expr {$sx / $n}] [expr {$sy / $n}] $name]
  }
  set by_y [lsort -integer -index 1 $placed]
  set middle [lindex $by_y [expr {[llength $by_y] / 2}] 1]
  set north {}; set south {}
  foreach entry $placed {
    if {[lindex $entry 1] >= $middle} { lappend north $entry } else { lappend south $entry }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]] {
    set members [loop_order [dict get $groups [lindex $entry 2]]]
    lappend order {*}$members
  }
  return $order
}

proc connect_chain {chain flops} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the top's scan outputs low until they are stitched
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[[$tie getMaster] getName] ne [lindex $::tie_low 0]} {
      error "stitch_scan_chains: scan_out\[$chain\] was driven by [$tie getName]"
    }
  }
}

proc stitch_scan_chains {} {
  global top_chains_clk top_chain_clk_lite
  set block [ord::get_db_block]
  set clk_flops {}
  set lite_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
      clk      { lappend clk_flops $inst }
      clk_lite { lappend lite_flops $inst }
      default  { error "stitch_scan_chains: [$inst getName] is clocked from '$port'" }
    }
  }

  # clk flops in three bands of equal count, south to north
  set placed {}
  foreach inst $clk_flops {
    lappend placed [list [lindex [inst_centre $inst] 1] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set bands [llength $top_chains_clk]
  set count [llength $placed]
  set lengths {}
  foreach chain $top_chains_clk band [lsearch -all $top_chains_clk *] {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set flops {}
    foreach entry [lrange $placed $first $last] { lappend flops [lindex $entry 1] }
    connect_chain $chain [loop_order_by_clock $flops]
    lappend lengths $chain [llength $flops]
  }
  connect_chain $top_chain_clk_lite [loop_order $lite_flops]
  lappend lengths $top_chain_clk_lite [llength $lite_flops]

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $::tie_low 0]} continue
    set net [[$inst findITerm [lindex $::tie_low 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  puts "scan: chains stitched by placement (chain length): $lengths"
}
