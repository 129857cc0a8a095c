# ----------------------------------------------------------------------------
# eco_swap.tcl  Swaps within each cell's outline on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
# The routed database that the swaps start from: the detailed route's
# (5_2_drt) or the full ECO's (5_2_eco_routed), named by LCO_ECO_BASE
load_design $::env(LCO_ECO_BASE).odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The platform's extraction rules hold one corner, read for both.
set spef $::env(RESULTS_DIR)/$::env(LCO_ECO_BASE).spef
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

# ============================================================================
# Threshold-voltage swaps
# ============================================================================

# Only cells of the same footprint are swapped (the flavours of one cell
# share their layout), so every wire stays as routed and no net needs the
# router again. Buffering, cloning, pin swaps and sizing are left out. Even
# so the repair sized 13 cells up in run v3, so those are put back below.
set boxes [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set masters [$inst getName] [$inst getMaster]
}

# The global router follows every swap through its database callbacks and
# crashes without routes in the session, so it gets them here. It also takes
# the swapped cells' nets as dirty and removes their detailed wires (986
# nets open in run v3), so this session only chooses the swaps, and
# eco_apply.tcl makes them on the routed database in a session of its own.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down \
  -skip_last_gasp -verbose

# ============================================================================
# Slew: drivers over their limit sized within their outline
# ============================================================================

# A driver whose net is over its slew limit (run v5: two HB4xp67 delay
# cells that the hold repair added after the slew repair) takes another
# master of the same function (the timer's equivalent cells) and outline, the smallest that clears the
# limit while setup and hold stay met. Its pins may differ, so
# eco_apply.tcl sends its nets to the cut route.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set drivers [dict create]
foreach pin [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction==output"] {
    # The database's name, which findInst takes, beside the timer's, which
    # drops the escapes of bracketed names and which replace_cell takes
    set cell [get_cells -of_objects $driver]
    dict set drivers [[sta::sta_to_db_inst $cell] getName] [get_full_name $cell]
  }
}
utl::report "eco: [sta::max_slew_violation_count] pins over their slew limit, [dict size $drivers] drivers"
set db [ord::get_db]
dict for {db_name name} $drivers {
  set inst [$block findInst $db_name]
  set own [$inst getMaster]
  set candidates {}
  set own_cell [lindex [get_lib_cells */[$own getName]] 0]
  sta::make_equiv_cells [$own_cell liberty_library]
  foreach cell [sta::find_equiv_cells $own_cell] {
    set master [$db findMaster [get_name $cell]]
    if {$master eq "NULL" || $master eq $own || [$master getWidth] != [$own getWidth]
        || [$master getHeight] != [$own getHeight]} continue
    lappend candidates $master
  }
  set best ""
  set best_count [sta::max_slew_violation_count]
  foreach master $candidates {
    replace_cell $name [$master getName]
    set count [sta::max_slew_violation_count]
    if {$count < $best_count && [sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0} {
      set best $master
      set best_count $count
    }
  }
  replace_cell $name [expr {$best eq "" ? [$own getName] : [$best getName]}]
  utl::report "eco: $name [$own getName] -> [expr {$best eq "" ? "kept" : [$best getName]}], [sta::max_slew_violation_count] pins over"
}

# A cell that the repair sized up all the same gets its own master back
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set box [$inst getBBox]
  if {[dict get $boxes $name] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    $inst swapMaster [dict get $masters $name]
    incr restored
  }
}
utl::report "eco: $restored cells sized by the repair got their own master back"

# ============================================================================
# Hold: data-path cells slowed within their outline
# ============================================================================

# The swaps above leave hold as the route left it (run v7: -1.6 ps here).
# For each endpoint under LCO_ECO_SWAP_HOLD_MARGIN, the cells on its worst
# hold path, the ones with the most setup slack first, take the next slower
# flavour of the same cell (SLVT, LVT, RVT: one layout, one outline). The
# launching register is one of them, since a scan shift path from one
# register's output straight to the next one's scan input has no other cell
# (run v8: -1.6 ps on such a path). A swap stays only if the endpoint gains,
# no other hold or setup slack falls below the margin or zero (or below
# where it stood), and no pin goes over its slew or capacitance limit.
# Latches, clock gates and macros keep their masters, and clock-network
# cells are never on a data path here.
# Slack is read in ps (the SDC's unit).
proc hold_flavours {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name - stem flavour]} {
    return {}
  }
  set order {SL L R}
  set slower {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend slower $stem$next
  }
  return $slower
}

proc hold_state {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set hold_margin $::env(LCO_ECO_SWAP_HOLD_MARGIN)
set hold_swaps 0
set hold_left {}
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend endpoints [get_full_name [$path_end pin]]
}
utl::report "eco: [llength $endpoints] endpoints under $hold_margin ps of hold"
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set slack [get_property $pin slack_min]
  if {$slack >= $hold_margin} continue
  # Driver cells of the worst hold path, as names, before any change
  set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set cells {}
  # The path's pins run from the endpoint back to the clock source: the data
  # path ends at the launching register's output or at an input port, and
  # what lies beyond is the clock tree, which is never swapped.
  foreach path_pin [[$path_end path] pins] {
    if {[$path_pin is_top_level_port]} break
    if {![$path_pin is_driver]} continue
    set cell [get_cells -of_objects $path_pin]
    set master [get_property $cell ref_name]
    set launch [regexp {^(DFF|SDF)} $master]
    if {!$launch && [regexp {^(DHL|DLL|ICG|ASYNC|fake)} $master]} break
    if {[llength [hold_flavours $master]] == 0} {
      if {$launch} break
      continue
    }
    set net [[sta::sta_to_db_inst $cell] findITerm [get_property [$path_pin liberty_port] name]]
    if {$net ne "NULL" && [set net [$net getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
      utl::warn FLW 1 "eco: clock cell [get_full_name $cell] on the hold path to $endpoint, not swapped"
      continue
    }
    lappend cells [list [get_property $path_pin slack_max] [get_full_name $cell]]
    if {$launch} break
  }
  foreach entry [lsort -real -decreasing -index 0 $cells] {
    set name [lindex $entry 1]
    foreach next [hold_flavours [get_property [get_cells $name] ref_name]] {
      if {$slack >= $hold_margin} break
      lassign [hold_state] setup_before hold_before slew_before cap_before
      set own [get_property [get_cells $name] ref_name]
      replace_cell $name $next
      lassign [hold_state] setup_now hold_now slew_now cap_now
      set gained [get_property $pin slack_min]
      # Worst slacks are in seconds, margins in ps
      set setup_floor [expr {min($setup_before, 0.0)}]
      set hold_floor [expr {min($hold_before, $hold_margin * 1e-12)}]
      if {$gained > $slack && $setup_now >= $setup_floor && $slew_now <= $slew_before
          && $cap_now <= $cap_before && $hold_now >= $hold_floor} {
        utl::report [format "eco: hold %s %s -> %s, %s %.2f -> %.2f ps" $name $own $next $endpoint $slack $gained]
        set slack $gained
        incr hold_swaps
      } else {
        replace_cell $name $own
      }
    }
    if {$slack >= $hold_margin} break
  }
  if {$slack < $hold_margin} {
    lappend hold_left [format "%s %.2f" $endpoint $slack]
  }
}
utl::report "eco: $hold_swaps hold swaps, [llength $hold_left] endpoints still under $hold_margin ps"
foreach line $hold_left {
  utl::report "eco: hold left $line ps"
}

# A swap may drop the parasitics of the nets on the swapped cell, so the
# timing after the swaps is read on the extraction read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# The swaps, one line each: instance, master before, master after
set handle [open $::env(RESULTS_DIR)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_swap.tcl: $name was added"
  }
  set before [[dict get $masters $name] getName]
  set after  [[$inst getMaster] getName]
  if {$before ne $after} {
    puts $handle [list $name $before $after]
    incr count
  }
}
close $handle
utl::report "eco: $count swaps written to eco_swaps.txt"
