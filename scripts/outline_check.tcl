# ----------------------------------------------------------------------------
# outline_check.tcl  Core aspect and starting utilization
# ----------------------------------------------------------------------------
# openroad -no_splash -exit scripts/outline_check.tcl, with FLOW_ODB and, for
# a test case, FLOW_DAMAGE (a script run on the loaded design first).

if {![info exists ::env(FLOW_ODB)] || ![file exists $::env(FLOW_ODB)]} {
  puts "outline: FAIL no database (FLOW_ODB)"
  exit 1
}
read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "outline: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}

set block    [ord::get_db_block]
set failures 0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc verdict {ok name detail} {
  global failures
  puts [format "outline: %s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# ============================================================================
# Outline
# ============================================================================

set rows [$block getRows]
if {![llength $rows]} {
  puts "outline: FAIL the database holds no rows"
  exit 1
}
set site        [[lindex $rows 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]

# The core height is rounded up to whole rows, and the width then follows
# from the area in steps of eight sites (one site in each tag pair channel),
# so the width may fall short of twice the height by up to four rows and
# eight sites. The die adds the same margin on every side and is not judged.
set tolerance [expr {4 * $row_height + 8 * $site_width}]
set excess    [expr {$core_width - 2.0 * $core_height}]
puts [format "outline: die  %9.3f x %8.3f um" $die_width $die_height]
puts [format "outline: core %9.3f x %8.3f um, site %.3f um, row %.3f um" $core_width $core_height $site_width $row_height]
verdict [expr {abs($excess) <= $tolerance}] aspect \
  [format "core width minus twice its height %+.3f um (within %.3f um), ratio %.4f" \
     $excess $tolerance [expr {$core_width / $core_height}]]

# ============================================================================
# Starting utilization
# ============================================================================

set stored {}
foreach name {floorplan_cell_area floorplan_utilization} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    puts "outline: FAIL the database carries no $name"
    exit 1
  }
  dict set stored $name [$property getValue]
}

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [dict get $stored floorplan_cell_area]
set start     [dict get $stored floorplan_utilization]
set measured  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $macro_area [expr {$core_width * $core_height}]]
verdict [expr {abs($measured - $start) <= 0.05}] stored_utilization \
  [format "stored %.2f%%, from the core area %.2f%% (within 0.05)" $start $measured]
# 52% read to its stated whole percent, as the floorplan check reads it
verdict [expr {$measured >= 51.5 && $measured <= 52.5}] start_utilization \
  [format "%.2f%% (51.5 to 52.5%%)" $measured]

# ============================================================================
# Verdict
# ============================================================================

puts "outline: $failures failed"
exit [expr {$failures ? 1 : 0}]
