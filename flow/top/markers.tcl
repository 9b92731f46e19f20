# ===========================================================================
# markers.tcl : detailed routing markers read from the router's report
# ===========================================================================
#
# Sourced by the ECO stages. Each marker is a list of its layer, its centre
# in microns and the nets that it names, supplies left out. A marker that
# does not parse stops the stage.

proc route_markers {report} {
  set markers {}
  set text [exec cat $report]
  foreach chunk [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
          $chunk -> x0 y0 x1 y1 layer]} {
      error "markers: unparsed marker in $report: [string range $chunk 0 200]"
    }
    set nets {}
    if {[regexp {srcs:([^\n]*)} $chunk -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
    lappend markers [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $nets]
  }
  return $markers
}
