# ----------------------------------------------------------------------------
# eco_apply.tcl  Swaps chosen by eco_swap.tcl, made on the routed database
# ----------------------------------------------------------------------------

# A swap between flavours of one cell keeps every pin shape, so the wires
# stay as routed. A swap between cells that only share an outline (run v5:
# an HB4xp67 delay cell for a BUFx4, whose pins differ) changes pin shapes:
# the nets on such a cell lose their wires and are listed for the cut route
# of eco/ (eco_fix), which routes them alone and splices them back.
source [file join [file dirname [info script]] .. eco revb_common.tcl]

# Every pin shape of a master, layer and box, in the cell's own frame
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

read_db $::env(RESULTS_DIR)/$::env(LCO_ECO_BASE).odb
set block [ord::get_db_block]
set db [ord::get_db]

set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire length] [$wire count]]
  }
}

# Each swap keeps the cell's outline
set handle [open $::env(RESULTS_DIR)/eco_swaps.txt]
set count 0
set reshaped 0
set touched [dict create]
while {[gets $handle line] >= 0} {
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "eco_apply.tcl: $name is not a $before"
  }
  set master [$db findMaster $after]
  if {$master eq "NULL"} {
    error "eco_apply.tcl: no master $after"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_apply.tcl: $after does not have the outline of $before"
  }
  if {[pin_shapes $old] ne [pin_shapes $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    incr reshaped
  }
  $inst swapMaster $master
  incr count
}
close $handle

# Every other wire stays as routed
dict for {name signature} $wires {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"
      || [list [[$net getWire] length] [[$net getWire] count]] ne $signature} {
    error "eco_apply.tcl: the wire of $name changed"
  }
}
utl::report "eco: $count swaps made, $reshaped of them with other pin shapes; [expr {[dict size $wires] - [dict size $touched]}] wires unchanged"

file delete $::env(RESULTS_DIR)/eco_fix_touched.txt
if {[dict size $touched]} {
  revb::export_touched $block [dict values $touched] eco_fix
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
