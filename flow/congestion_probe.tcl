# ----------------------------------------------------------------------------
# congestion_probe.tcl  Global route of a placed database, to judge a
#                       floorplan before the clock tree
# ----------------------------------------------------------------------------

# Reads FLOW_ODB (a global or detailed placement), routes it globally once
# with the overflow allowed and writes to FLOW_REPORTS:
#   probe_congestion.rpt  the router's congestion report
#   probe_map.rpt         overflow summed over tiles of 50 x 25 um
# The overflow per layer is in the log. Nothing is written back. The router's
# report gives each cell's overflow summed over its layers, and lists about
# 10,000 cells at most, so a large overflow maps only in part.
read_db $::env(FLOW_ODB)

source [file join [file dirname [info script]] route_layers.tcl]

set report $::env(FLOW_REPORTS)/probe_congestion.rpt
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $report

# The congestion report lists each overflowing global-route cell as a
# violation whose comment line gives its overflow and whose next line gives
# its box. Sum them over coarse tiles.
set tile_x 50.0
set tile_y 25.0
set map [dict create]
set total 0
set lines 0
set overflow ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {overflow:(-?[0-9]+)} $line -> value]} {
    set overflow $value
    continue
  }
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> lx ly ux uy]} {
    continue
  }
  if {$overflow eq ""} {
    error "congestion_probe.tcl: a box without an overflow in $report: $line"
  }
  incr lines
  set key [list [expr {int((($lx + $ux) / 2) / $tile_x)}] [expr {int((($ly + $uy) / 2) / $tile_y)}]]
  dict incr map $key $overflow
  incr total $overflow
  set overflow ""
}
close $file
if {$lines == 0 && [file size $report] > 0} {
  error "congestion_probe.tcl: no line of $report was read"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set columns [expr {int(ceil([ord::dbu_to_microns [$die xMax]] / $tile_x))}]
set rows    [expr {int(ceil([ord::dbu_to_microns [$die yMax]] / $tile_y))}]
set out [open $::env(FLOW_REPORTS)/probe_map.rpt w]
puts $out "Overflow summed over tiles of $tile_x x $tile_y um, $lines report lines, $total in all"
if {$lines >= 10000} {
  puts $out "The report may be cut short at $lines cells; the map is then a lower bound."
}
set header [format "%6s" "y\\x"]
for {set c 0} {$c < $columns} {incr c} {
  append header [format "%7d" [expr {int($c * $tile_x)}]]
}
puts $out $header
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set row [format "%6d" [expr {int($r * $tile_y)}]]
  for {set c 0} {$c < $columns} {incr c} {
    set value 0
    if {[dict exists $map [list $c $r]]} {
      set value [dict get $map [list $c $r]]
    }
    append row [format "%7d" $value]
  }
  puts $out $row
}
close $out
puts [exec cat $::env(FLOW_REPORTS)/probe_map.rpt]
