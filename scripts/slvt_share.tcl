# ----------------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells among the standard cells
# ----------------------------------------------------------------------------
# openroad -no_splash -exit scripts/slvt_share.tcl, with FLOW_ODB and, for a
# test case, FLOW_DAMAGE (a script run on the loaded design first).

set limit_pct 35.0

if {![info exists ::env(FLOW_ODB)] || ![file exists $::env(FLOW_ODB)]} {
  puts "slvt_share: FAIL no database (FLOW_ODB)"
  exit 1
}
read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "slvt_share: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}

# ============================================================================
# Count by flavour
# ============================================================================

# Logic and tie cells are counted. Macros, taps and the spacer class (fill
# and decap cells in asap7) are left out and listed.
set counted {SL 0 L 0 R 0}
set skipped {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr skipped macro
  } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr skipped [string tolower $type]
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counted $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counted SL] + [dict get $counted L] + [dict get $counted R]}]
if {[llength $unknown]} {
  puts "slvt_share: FAIL [llength $unknown] cells of no known flavour, such as [lsort -unique [lrange $unknown 0 4]]"
  exit 1
}
if {!$total} {
  puts "slvt_share: FAIL the database holds no standard cells"
  exit 1
}

# ============================================================================
# Verdict
# ============================================================================

set share [expr {100.0 * [dict get $counted SL] / $total}]
puts [format "slvt_share: %d cells counted, SLVT %d, LVT %d, RVT %d, skipped %s" \
  $total [dict get $counted SL] [dict get $counted L] [dict get $counted R] \
  [join [lmap {kind count} $skipped {format "%s %d" $kind $count}] ", "]]
puts [format "slvt_share_pct %.1f" $share]
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL above %.0f%%" $limit_pct]
  exit 1
}
exit 0
