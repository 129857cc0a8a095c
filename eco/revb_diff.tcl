# ----------------------------------------------------------------------------
# revb_diff.tcl  Cells and wires that rev B changed against rev A
# ----------------------------------------------------------------------------
# openroad -no_splash -exit eco/revb_diff.tcl, with REVB_DIFF_BEFORE and
# REVB_DIFF_AFTER (databases), REVB_DIFF_RELEASED (files listing the fixed
# nets that the ECO's route released, optional) and, for a test case,
# FLOW_DAMAGE (a script run on the second database once loaded).

set limit_pct 3.0

proc stop {message} {
  puts "revb_diff: FAIL $message"
  exit 1
}

foreach name {REVB_DIFF_BEFORE REVB_DIFF_AFTER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "no database in $name"
  }
}
source [file join [file dirname [info script]] revb_common.tcl]

set released [dict create]
if {[info exists ::env(REVB_DIFF_RELEASED)]} {
  foreach path $::env(REVB_DIFF_RELEASED) {
    set handle [open $path]
    foreach name [split [string trim [read $handle]] "\n"] {
      dict set released $name 1
    }
    close $handle
  }
}

# ============================================================================
# Both databases
# ============================================================================

# Standard cells are the logic and tie cells: macros, taps and the spacer
# class (fill and decap cells) are counted apart.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch -- [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW { return standard }
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  return other
}

proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getId] [revb::wire_signature $net]
  }
  return $signatures
}

proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list [cell_kind $inst] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $table
}

set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(REVB_DIFF_BEFORE)
set before_block [[$before_db getChip] getBlock]
set before_cells [cell_table $before_block]
set before_pins  [revb::pin_signatures $before_block]
set before_wires [wire_signatures $before_block]

read_db $::env(REVB_DIFF_AFTER)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "revb_diff: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]
set after_cells [cell_table $block]

# ============================================================================
# Cells
# ============================================================================

set counts [dict create]
foreach kind {standard fill tap macro other} {
  foreach change {start added removed resized moved} {
    dict set counts $kind $change 0
  }
}
dict for {name entry} $before_cells {
  lassign $entry kind master x y orient
  dict set counts $kind start [expr {[dict get $counts $kind start] + 1}]
  if {![dict exists $after_cells $name]} {
    dict set counts $kind removed [expr {[dict get $counts $kind removed] + 1}]
    continue
  }
  lassign [dict get $after_cells $name] - new_master new_x new_y new_orient
  if {$master ne $new_master} {
    dict set counts $kind resized [expr {[dict get $counts $kind resized] + 1}]
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    dict set counts $kind moved [expr {[dict get $counts $kind moved] + 1}]
  }
}
dict for {name entry} $after_cells {
  if {![dict exists $before_cells $name]} {
    set kind [lindex $entry 0]
    dict set counts $kind added [expr {[dict get $counts $kind added] + 1}]
  }
}

puts [format "%-9s %8s %7s %7s %7s %7s" kind start added removed resized moved]
foreach kind {standard fill tap macro other} {
  puts [format "%-9s %8d %7d %7d %7d %7d" $kind {*}[lmap change {start added removed resized moved} {dict get $counts $kind $change}]]
}
set standard [dict get $counts standard start]
if {!$standard} {
  stop "no standard cells in $::env(REVB_DIFF_BEFORE)"
}
set changes [expr {[dict get $counts standard added] + [dict get $counts standard resized] + [dict get $counts standard moved]}]
set share [expr {100.0 * $changes / $standard}]
puts [format "revb_diff_changes %d (added, resized and moved standard cells)" $changes]
puts [format "revb_diff_share_pct %.2f of %d standard cells, limit %.0f%%" $share $standard $limit_pct]

# ============================================================================
# Wires
# ============================================================================

# A net is touched when a pin of it moved, changed shape, or joined or left
# it. Every other net must keep its wire exactly. Nets are matched by id,
# which a rename keeps.
set touched 0
set rerouted 0
set kept 0
set renamed 0
set released_rerouted 0
set changed {}
set before_names [dict create]
foreach net [$before_block getNets] {
  dict set before_names [$net getId] [$net getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set id [$net getId]
  if {[dict exists $before_names $id] && [dict get $before_names $id] ne [$net getName]} {
    incr renamed
  }
  if {![dict exists $before_pins $id] || [dict get $before_pins $id] ne [revb::pin_signature $net]} {
    incr touched
    if {![dict exists $before_wires $id] || [dict get $before_wires $id] ne [revb::wire_signature $net]} {
      incr rerouted
    }
    continue
  }
  if {[dict get $before_wires $id] eq [revb::wire_signature $net]} {
    incr kept
  } elseif {[dict exists $released [$net getName]]} {
    incr released_rerouted
  } else {
    lappend changed [$net getName]
  }
}
puts [format "revb_diff_nets_touched %d (%d with a new wire)" $touched $rerouted]
puts [format "revb_diff_nets_kept %d" $kept]
puts [format "revb_diff_nets_released %d of %d listed (rerouted because their wire blocked a touched net)" \
  $released_rerouted [dict size $released]]
puts [format "revb_diff_nets_renamed %d (ports that took a partner's net)" $renamed]
puts [format "revb_diff_nets_changed_untouched %d" [llength $changed]]
foreach name [lrange $changed 0 19] {
  puts "  wire changed: $name"
}

set failed 0
if {[llength $changed]} {
  puts "revb_diff: FAIL [llength $changed] untouched nets changed their wires"
  set failed 1
}
if {$share > $limit_pct} {
  puts [format "revb_diff: FAIL %.2f%% of the standard cells changed, above %.0f%%" $share $limit_pct]
  set failed 1
}
if {[dict get $counts macro moved] || [dict get $counts macro resized] || [dict get $counts macro removed]} {
  puts "revb_diff: FAIL a macro moved or changed"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "revb_diff: PASS"
