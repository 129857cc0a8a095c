# ----------------------------------------------------------------------------
# port_cells.tcl  South port registers in the port strip at their pins
# ----------------------------------------------------------------------------

# Each south port's register stands in the port strip (the lowest 14 um of
# the core) within a few microns of its pin, so that rev B's port budget of
# 588 ps closes without moving a cell. The registers are found by tracing
# each south port's net through combinational cells (loads for an input,
# drivers for an output), as the project's south port check does. An output
# has one register; an input bus writes its queue's entries directly, so its
# bits reach four or five. A port whose trace reaches more than five
# registers (a valid or a class that feeds control) is left to the placer
# and named in the log.
#
# The registers are packed without overlap into the strip's rows in pin
# order, each at the free place nearest its pin. They stay FIRM through
# global placement, so that the logic behind them gathers around them;
# post_global_place.tcl frees them, and detailed placement legalizes them
# against the taps.

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_lx    [ord::dbu_to_microns [$core xMin]]
set core_ux    [ord::dbu_to_microns [$core xMax]]
set core_ly    [ord::dbu_to_microns [$core yMin]]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set port_strip 14.0
set max_registers 5

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc port_registers {net direction} {
  set found {}
  set seen {}
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "INPUT") == [$iterm isOutputSignal]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$other isOutputSignal] == ($direction eq "INPUT")} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# ============================================================================
# Registers of each south port, in pin order
# ============================================================================

set wanted {}
set placed_once {}
set crowded {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match south_* $name] || [$bterm getNet] eq "NULL"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "port_cells.tcl: $name has no pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set registers [port_registers [$bterm getNet] [$bterm getIoType]]
  if {[llength $registers] > $max_registers} {
    lappend crowded "$name ([llength $registers])"
    continue
  }
  foreach inst $registers {
    if {[dict exists $placed_once [$inst getName]]} continue
    dict set placed_once [$inst getName] 1
    lappend wanted [list $pin_x $inst]
  }
}
if {![llength $wanted]} {
  error "port_cells.tcl: no south port register found"
}

# ============================================================================
# Packing
# ============================================================================

# Rows of the strip, lowest first, each with the next free x.
set strip_rows {}
foreach y [lsort -real [dict keys $row_orient]] {
  set y_um [ord::dbu_to_microns $y]
  if {$y_um + $row_height <= $core_ly + $port_strip + 1e-6} {
    lappend strip_rows $y
  }
}
set free_x [lrepeat [llength $strip_rows] $core_lx]

set worst 0.0
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry pin_x inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set best ""
  set best_cost 1e9
  for {set r 0} {$r < [llength $strip_rows]} {incr r} {
    set x [expr {max([lindex $free_x $r], $pin_x - $width / 2)}]
    set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-9) * $site_width}]
    if {$x + $width > $core_ux} continue
    set dy [expr {[ord::dbu_to_microns [lindex $strip_rows $r]] - $core_ly}]
    set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $r $x]
    }
  }
  if {$best eq ""} {
    error "port_cells.tcl: no room in the port strip for [$inst getName]"
  }
  lassign $best r x
  set y [lindex $strip_rows $r]
  lset free_x $r [expr {$x + $width}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [ord::microns_to_dbu $x] $y
  $inst setPlacementStatus FIRM
  set worst [expr {max($worst, $best_cost)}]
}

utl::report [format "Port cells: %d south port registers in %d strip rows, at most %.1f um from their pin" \
  [llength $wanted] [llength $strip_rows] $worst]
if {[llength $crowded]} {
  # utl::report reads braces as format fields, so the names go out by puts.
  puts "Port cells: [llength $crowded] ports reach more than $max_registers registers and are left to the placer: [join $crowded {, }]"
}
