# ----------------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

# Unconstrained endpoints, unclocked registers, loops and clock faults
proc check_constraints {stage} {
  if {![check_setup -verbose]} {
    error "$stage: check_setup is not clean"
  }
  utl::report "$stage: check_setup is clean"
}

# ============================================================================
# Pins
# ============================================================================

# Every port placed, and wholly inside the die
proc check_pins_placed {stage} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set loose {}
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} continue
      set placed 1
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
          lappend outside [$bterm getName]
        }
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "$stage: [llength $loose] ports have no place in the pin file: [lrange $loose 0 9]"
  }
  if {[llength $outside]} {
    error "$stage: [llength $outside] ports lie outside the die: [lrange $outside 0 9]"
  }
  utl::report "$stage: every port is placed inside the die"
}

# ============================================================================
# Macros
# ============================================================================

# Inside the core, on the manufacturing and placement grids, fixed, upright
# and apart from each other.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set tech  [[ord::get_db] getTech]
  set manufacturing [$tech getManufacturingGrid]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] ||
        ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {![llength $boxes]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    foreach fault $faults {
      utl::warn FLW 901 "$stage: $fault"
    }
    error "$stage: [llength $faults] macro faults"
  }
  utl::report "$stage: [llength $boxes] macros are legal"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin on a net of its kind, and each grid whole. Until the
# cells are legalized on rows, the grid check sees only the macros and taps.
proc check_supplies {stage {unplaced 0}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "$stage: [llength $loose] supply pins are not connected: [lrange $loose 0 9]"
  }
  set options [expr {$unplaced ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "$stage: $net grid: $message"
    }
  }
  utl::report "$stage: every supply pin is connected"
}

# ============================================================================
# Slack
# ============================================================================

# Worst setup and hold slack and setup TNS at each corner, into the log and
# REPORTS_DIR/STAGE_slack.rpt. A report only: the stage goes on.
proc report_stage_slack {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_slack.rpt w]
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    set tns   [total_negative_slack -max -corner $corner]
    set line [format "%s %-4s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps" \
                $stage $corner $setup $tns $hold]
    puts $report $line
    utl::report $line
  }
  close $report
}
