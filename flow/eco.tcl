# ----------------------------------------------------------------------------
# eco.tcl  Timing and slew ECO on the routed database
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

# The platform's extraction rules hold one corner, read for both.
set spef $::env(RESULTS_DIR)/5_2_drt.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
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

# Every entry of a net's routed wire
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}

set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [net_wire $net]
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
repair_design -slew_margin $::env(LCO_ECO_SLEW_MARGIN) -cap_margin $::env(LCO_ECO_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(LCO_ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(LCO_ECO_SETUP_MARGIN) -verbose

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

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# Every net keeps the global route's guides, the changed ones as the
# incremental route left them, so that each net's wires lie inside its own
# guides. Clearing the guides of the nets that keep their wires ran to
# 852,376 markers at a fifth of the router's first pass on run v3's
# database. The router still sweeps the whole block in that pass.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: [$net getName] has neither wires nor guides"
  }
  incr routed
}
utl::report "eco: [llength $changed] nets with changed pins, $routed nets without wires"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::report "eco: $markers markers after the detailed route"
if {$markers > 0} {
  error "eco: the detailed route ended with $markers markers"
}

# ============================================================================
# Wire check
# ============================================================================

# Every net whose pins the repair left alone must keep its wires entry for
# entry, and every other net must be routed again.
set moved 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$terms > 1} {
      utl::warn FLW 1 "eco: $name has no wires"
      incr open
    }
    continue
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
      && [dict get $wires_before $name] ne "" && [dict get $wires_before $name] ne [net_wire $net]} {
    incr moved
  }
}
utl::report "eco: $moved nets with unchanged pins were rerouted, $open nets are open"
if {$open > 0} {
  error "eco: $open nets are open after the detailed route"
}

# ============================================================================
# Results
# ============================================================================

set spef $::env(RESULTS_DIR)/5_2_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: after, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
