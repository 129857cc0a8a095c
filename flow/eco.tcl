# ----------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_drt.odb 5_1_grt.sdc
source flow/route_layers.tcl

set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The route's extraction (eco/revb_timing.tcl in flow/flow.mk, with the
# platform's rules of one corner), read for both corners.
set spef $::env(RESULTS_DIR)/5_2_drt.spef
if {![file exists $spef]} {
  error "eco: no parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# State before the repair
# ============================================================================

# Pins of each net with their cells' places, to find the nets that the
# repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin],[$box xMax]"
  }
  return [lsort $pins]
}

source flow/eco_wires.tcl

set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [lco_eco::wire_digest $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================

# The repair's new and resized cells get wires from the global router, whose
# estimates trail extraction, so each repair keeps a margin.
remove_fillers
global_route -start_incremental

# The skew ECO's edits of the tree (flow/clock_plan.py, planned on this
# route's extracted arrivals) go in first, so that the repair sees the
# clock as it will be routed. Their nets are routed with the repair's.
set clock_plan [expr {[info exists ::env(LCO_CLOCK_PLAN)] ? $::env(LCO_CLOCK_PLAN) : ""}]
if {$clock_plan ne ""} {
  source flow/clock_edits.tcl
  set clock_added [lco_clock::apply_plan $block $clock_plan]
  puts "eco: after the clock edits, edited nets estimated"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

repair_design -slew_margin $::env(LCO_ECO_SLEW_MARGIN) -cap_margin $::env(LCO_ECO_CAP_MARGIN) -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(LCO_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
repair_timing -setup -setup_margin $::env(LCO_ECO_SETUP_MARGIN) -verbose
# The hold cells come after the first slew repair, so slew and capacitance
# are repaired once more over them.
repair_design -slew_margin $::env(LCO_ECO_SLEW_MARGIN) -cap_margin $::env(LCO_ECO_CAP_MARGIN) -verbose

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
global_route -end_incremental

puts "eco: after the repair, extracted and estimated"
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Results
# ============================================================================

# Every net keeps the global route's guides, the changed ones as the
# incremental route left them, so that each net's wires lie inside its own
# guides. Clearing the guides of the nets that keep their wires ran to
# 852,376 markers at a fifth of the router's first pass on run v3's
# database.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: [$net getName] has neither wires nor guides"
  }
  incr routed
}
utl::report "eco: [llength $changed] nets with changed pins, $routed nets without wires"

# The nets whose pins kept their places, with their wires before the repair,
# for the wire check after the route
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set handle [open $::env(RESULTS_DIR)/eco_wires.txt w]
set gone 0
dict for {name pins} $pins_before {
  if {[dict exists $changed_set $name]} continue
  # A net that an edit destroyed (a removed buffer's output) has no wires
  # to keep.
  if {[$block findNet $name] eq "NULL"} {
    incr gone
    continue
  }
  puts $handle [list $name [dict get $wires_before $name]]
}
close $handle
utl::report "eco: $gone nets removed by the edits"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb

# With LCO_ECO_REROUTE=cut the changed nets are routed alone in a cut of the
# layout (eco/eco.mk, step eco_cut), whose inputs are written here.
if {$::env(LCO_ECO_REROUTE) eq "cut"} {
  source eco/revb_common.tcl
  set touched {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched $net
    }
  }
  revb::export_touched $block $touched eco_cut
}
