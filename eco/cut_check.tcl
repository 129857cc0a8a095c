# ----------------------------------------------------------------------------
# cut_check.tcl  Router's check of a spliced cut in full context
# ----------------------------------------------------------------------------

# The cut route cannot see a corner-spacing error between a routed net and
# a net held there as fixed shapes, so the spliced database is checked again
# with every net regular. A marker fails the check. With CUT_CHECK_NEXT set,
# every net that a marker names loses its wire, and the inputs of the next
# cut are written under that step's name; the check still fails, and the
# make rule goes on with that step when its database was written.
#
# The router's check finds markers on a route that the router itself
# finished at 0 (1,110 over run v7's detailed route, most of them
# end-of-line keep-outs), which the cut did not make. With
# CUT_CHECK_BASELINE, the report of the same check on the step's base (the
# routed database before its edit), a marker of the same type, layer and box
# as one of the baseline's is counted apart as older than the cut, and only
# the others fail the check and name nets for the next cut. With
# CUT_CHECK_MODE=baseline the script writes such a report over the whole die
# and judges nothing.
source [file join [file dirname [info script]] revb_common.tcl]

proc stop {message} {
  puts "cut_check: FAIL $message"
  exit 1
}

set mode [expr {[info exists ::env(CUT_CHECK_MODE)] ? $::env(CUT_CHECK_MODE) : "check"}]
if {$mode ni {check baseline}} {
  stop "unknown mode $mode"
}
foreach name [expr {$mode eq "check" ? {CUT_CHECK_ODB CUT_CHECK_WINDOWS CUT_CHECK_REPORT} : {CUT_CHECK_ODB CUT_CHECK_REPORT}}] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# Markers of a report of the router's check: type, the nets of its sources,
# layer and box
proc read_markers {report} {
  set handle [open $report]
  set markers {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      lappend markers [list $type {} {} {}]
    } elseif {![llength $markers] && [string trim $line] ne ""} {
      stop "unparsed line '$line' in $report"
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      lset markers end 1 [regexp -all -inline {net:\S+} $sources]
    } elseif {[regexp {^\s*bbox = (\(.*\)) on Layer (\S+)$} $line - bbox layer]} {
      lset markers end 2 $layer
      lset markers end 3 $bbox
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line '$line' in $report"
    }
  }
  close $handle
  foreach marker $markers {
    if {[lindex $marker 2] eq ""} {
      stop "a [lindex $marker 0] marker in $report has no layer and box"
    }
  }
  return $markers
}

set baseline [dict create]
if {$mode eq "check" && [info exists ::env(CUT_CHECK_BASELINE)] && $::env(CUT_CHECK_BASELINE) ne ""} {
  if {![file exists $::env(CUT_CHECK_BASELINE)]} {
    stop "no baseline report $::env(CUT_CHECK_BASELINE)"
  }
  foreach marker [read_markers $::env(CUT_CHECK_BASELINE)] {
    dict incr baseline [list [lindex $marker 0] [lindex $marker 2] [lindex $marker 3]]
  }
  puts "cut_check: baseline of [expr {[llength [dict values $baseline]] ? [tcl::mathop::+ {*}[dict values $baseline]] : 0}] markers from $::env(CUT_CHECK_BASELINE)"
}
set report $::env(CUT_CHECK_REPORT)
set label [file rootname [file tail $report]]
if {![file exists $::env(CUT_CHECK_ODB)]} {
  stop "no database $::env(CUT_CHECK_ODB)"
}

read_db $::env(CUT_CHECK_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "cut_check: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]
set die [$block getDieArea]

# ============================================================================
# Area of the windows
# ============================================================================

set box {}
set windows [expr {$mode eq "check" ? $::env(CUT_CHECK_WINDOWS) : {}}]
if {$mode eq "baseline"} {
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
foreach path $windows {
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 4} {
      stop "unreadable window '$line' in $path"
    }
    if {$box eq {}} {
      set box $line
      continue
    }
    lassign $box x1 y1 x2 y2
    lassign $line wx1 wy1 wx2 wy2
    set box [list [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}] [expr {max($x2, $wx2)}] [expr {max($y2, $wy2)}]]
  }
  close $handle
}
if {$box eq {}} {
  stop "no windows in $::env(CUT_CHECK_WINDOWS)"
}
lassign $box x1 y1 x2 y2
set box [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
              [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]

# ============================================================================
# Check
# ============================================================================

# The checker tiles its work on the global-route grid, which the routed
# database keeps.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
  stop "the database has no global-route grid"
}

file delete -force $report
set start [clock seconds]
drt::check_drc -box $box -output_file $report -marker_name $label
if {![file exists $report]} {
  stop "the router wrote no report $report"
}
set category [$block findMarkerCategory $label]
set stored [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]

# Markers and the nets that they name
set markers [read_markers $report]
if {[llength $markers] != $stored} {
  stop "$report lists [llength $markers] markers, the database $stored"
}
if {$mode eq "baseline"} {
  puts [format "cut_check: baseline of %d markers over the die, %d s, in %s" [llength $markers] \
    [expr {[clock seconds] - $start}] $report]
  exit 0
}

# Markers that the baseline holds too are older than the cut.
set older 0
set all [llength $markers]
set new {}
foreach marker $markers {
  set key [list [lindex $marker 0] [lindex $marker 2] [lindex $marker 3]]
  if {[dict exists $baseline $key] && [dict get $baseline $key] > 0} {
    dict incr baseline $key -1
    incr older
  } else {
    lappend new $marker
  }
}
set markers $new

# The checker tiles its box in squares of seven global-route cells from the
# box's lower left corner, and reports false markers at its tiles' edges.
# On revb_1 of run v8h, 11 of the 12 new markers straddled the tile edge at
# y = 3.99 um, the twelfth (M1 spacing on one net) stood 0.6 um below it;
# none was found again in a box of 2 um around it, and sign-off's own
# routing check passed that database. Each new marker is therefore checked
# again in a box of three cells around it, smaller than a tile, so that no
# tile edge crosses it, and it counts only if that check reports it again,
# with the same type, layer and box. Beyond CUT_CHECK_RECHECK_MAX new
# markers the check fails without them.
set recheck_max [expr {[info exists ::env(CUT_CHECK_RECHECK_MAX)] ? $::env(CUT_CHECK_RECHECK_MAX) : 200}]
set not_again 0
if {[llength $markers] && [llength $markers] <= $recheck_max} {
  set grid_x [$grid getGridX]
  set margin [expr {3 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set kept {}
  set index 0
  foreach marker $markers {
    lassign $marker type sources layer bbox
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} $bbox - mx1 my1 mx2 my2]} {
      stop "unreadable box '$bbox' of a $type marker"
    }
    set around [list [expr {max([$die xMin], [ord::microns_to_dbu $mx1] - $margin)}] \
                     [expr {max([$die yMin], [ord::microns_to_dbu $my1] - $margin)}] \
                     [expr {min([$die xMax], [ord::microns_to_dbu $mx2] + $margin)}] \
                     [expr {min([$die yMax], [ord::microns_to_dbu $my2] + $margin)}]]
    set again_report ${report}.again
    set again_label ${label}_again[incr index]
    file delete -force $again_report
    drt::check_drc -box $around -output_file $again_report -marker_name $again_label
    if {![file exists $again_report]} {
      stop "the router wrote no report $again_report"
    }
    set found 0
    foreach again [read_markers $again_report] {
      if {[lindex $again 0] eq $type && [lindex $again 2] eq $layer && [lindex $again 3] eq $bbox} {
        set found 1
      }
    }
    set again_category [$block findMarkerCategory $again_label]
    if {$again_category ne "NULL"} {
      odb::dbMarkerCategory_destroy $again_category
    }
    file delete -force $again_report
    if {$found} {
      lappend kept $marker
    } else {
      incr not_again
      puts "cut_check: $type on $layer at $bbox not found again in a box around it, not counted"
    }
  }
  set markers $kept
} elseif {[llength $markers]} {
  puts "cut_check: [llength $markers] new markers, over $recheck_max: none checked again"
}

set counts [dict create]
set nets {}
foreach marker $markers {
  lassign $marker type sources layer
  dict incr counts "$type $layer"
  set named 0
  foreach source $sources {
    set name [string range $source 4 end]
    if {$name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "marker names net $name, which the database lacks"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
    incr named
  }
  if {!$named} {
    stop "a $type marker on $layer names no signal net"
  }
}

puts [format "cut_check: %d markers in (%.3f %.3f) (%.3f %.3f) um, %d s, %d of them in the baseline" $all \
  {*}[lmap value $box {ord::dbu_to_microns $value}] [expr {[clock seconds] - $start}] $older]
puts "cut_check: [expr {[llength $markers] + $not_again}] markers not in the baseline, $not_again of them not found again in a box around them"

dict for {key count} $counts {
  puts [format "  %-40s %5d" $key $count]
}
if {![llength $markers]} {
  puts "cut_check: PASS, $older markers in the baseline, $not_again not found again"
  exit 0
}

# ============================================================================
# Nets for the next cut
# ============================================================================

if {[info exists ::env(CUT_CHECK_NEXT)] && $::env(CUT_CHECK_NEXT) ne ""} {
  set handle [open $::env(CUT_CHECK_TOUCHED)]
  set touched [split [string trim [read $handle]] "\n"]
  close $handle
  set released {}
  foreach net $nets {
    if {[$net getName] ni $touched} {
      lappend released [$net getName]
    }
  }

  # The markers stay out of the databases that the flow carries on.
  odb::dbMarkerCategory_destroy $category
  revb::export_touched $block $nets $::env(CUT_CHECK_NEXT)
  puts "cut_check: [llength $nets] nets go to $::env(CUT_CHECK_NEXT), [llength $released] of them held nets released"
  foreach net $nets {
    puts "  [expr {[$net getName] in $released ? {held} : {touched}}] [$net getName]"
  }
}
puts "cut_check: FAIL [llength $markers] markers"
exit 1
