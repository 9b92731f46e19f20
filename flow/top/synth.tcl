# ===========================================================================
# synth.tcl : Yosys synthesis of icp_top
# ===========================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set repo_dir  [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/common/platform.tcl
yosys -import

# Slow-corner Liberty, unpacked for ABC
file mkdir $build_dir/lib
set slow_libs {}
foreach lib [cell_libs slow] {
  set name [file tail $lib]
  if {[file extension $lib] eq ".gz"} { set name [file rootname $name] }
  set copy $build_dir/lib/$name
  set input [open $lib rb]
  if {[file extension $lib] eq ".gz"} { zlib push gunzip $input }
  set output [open $copy wb]
  fcopy $input $output
  close $input
  close $output
  lappend slow_libs $copy
}

set map_libs [lsearch -all -inline -regexp $slow_libs {_(LVT|SLVT)_}]
set seq_lib  [lsearch -inline $slow_libs *_SEQ_LVT_*]
set ram_lib  $lib_dir/fakeram_256x128.lib
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

# Cells and SRAMs are black boxes from their Liberty, the tile's banks too
foreach lib [concat $slow_libs $macro_libs [list $ram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The tile's RTL is read only for its ports: icp_tile is a hardened macro
set sources [concat \
  $repo_dir/rtl/common/icp_pkg.sv \
  $repo_dir/rtl/top/solver_pkg.sv \
  $repo_dir/rtl/common/clock_gate.sv \
  $repo_dir/rtl/common/reset_sync.sv \
  [lsort [glob $repo_dir/rtl/tile/*.sv]] \
  [lsearch -all -inline -not [lsort [glob $repo_dir/rtl/top/*.sv]] *solver_pkg.sv]]

read_slang -D SYNTHESIS --top icp_top --keep-hierarchy --ignore-assertions \
  --blackboxed-module icp_tile {*}$sources
setattr -unset init
hierarchy -check -top icp_top

# The macro has no parameters: drop those that the black box carries over
set tile_cells [tee -q -s result.string dump icp_top/t:icp_tile]
set tile_parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $tile_cells] {
  lappend tile_parameters -unset $name
}
setparam {*}$tile_parameters icp_top/t:icp_tile

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Every unit keeps its boundary, so that the floorplan finds its cells by
# instance name. Wrappers (reset_sync, scan_ram) dissolve. The clock gate
# wrapper keeps its boundary through mapping and dissolves after it: its
# enable OR (enable | force_on) stays a gate of its own at the cell's
# enable pin. Mapped together with its unit, the reset term merged into
# the unit's synchronous clear (reset | clear in the accumulator) and
# reached the enable pin through that net's whole gain tree, 31.3 ps short
# of the clock gate's setup at SS after routing (runs/top_closure.rst,
# section 19).
set units {
  stream_in scan_store pose_transform query_issue bcast_station
  result_station result_merge accumulate solver icp_control regfile
}
set wrappers_kept {clock_gate}
# No flop is merged into a memory read port. An address flop merged into
# a ROM comes back as flops on its data (the solver's microprogram word),
# which match no RTL register in the proof against the RTL.
synth -top icp_top -nordff -run :fine
foreach module [tee -q -s result.string select -list-mod *] {
  if {[lindex [split $module \$] 0] in [concat $units $wrappers_kept]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Carry chains as Kogge-Stone prefix trees, with no full-adder map, since
# the ASAP7 adder cells are slow at this clock. Multipliers use Booth.
synth -top icp_top -flatten -booth -nordff -noabc -extra-map +/choices/kogge-stone.v \
  -run coarse:check
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

# Flop names follow the registers they hold
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $port_driver"
puts $constraints "set_load 3.9"
close $constraints

# ABC maps for 850 ps, leaving a quarter of the period for wires across
# the spine and the scan mux ahead of every flop
# The solver maps for 700 ps first: at 850 ps its accumulator's high-half
# add came out as a chain of 38 cells, 1,035 ps at the slow corner after
# placement, 49 ps short of the clock
abc -D 700 -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use solver*
abc -D 850 -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use

# The clock gate wrappers dissolve into their units, mapped
foreach module [tee -q -s result.string select -list-mod *] {
  if {[lindex [split $module \$] 0] in $wrappers_kept} {
    setattr -mod -unset keep_hierarchy $module
  }
}
flatten
hierarchy -top icp_top
foreach module [tee -q -s result.string select -list-mod *] {
  if {[lindex [split $module \$] 0] in $wrappers_kept} {
    error "synth: clock gate wrapper $module is left after flattening"
  }
}
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ---------------------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------------------

tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $slow_libs [list $ram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat -top icp_top {*}$stat_args

# Standard-cell area for the run table: the RAMs are left out of the sum
set cell_args {}
foreach lib $slow_libs {
  lappend cell_args -liberty $lib
}
set cell_stat [tee -q -s result.string stat -json -top icp_top {*}$cell_args]
if {![regexp {"design":.*?"area":\s*([0-9.eE+-]+),} $cell_stat -> cell_area]} {
  error "synth: no design area in the statistics"
}
set record [open $build_dir/synth.record w]
puts $record [format "synth,,,,,,%.1f" $cell_area]
close $record
yosys log [format "synth: standard-cell area %.1f um2" $cell_area]

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
