# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with FLOW_ODB (placed database),
# FLOW_REVISION (a or b) and, for a test case, FLOW_DAMAGE (a script that
# damages the loaded design first).

set failures 0
set skipped  0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc extent {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [extent [$object getBBox]]
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

foreach name {FLOW_ODB FLOW_REVISION} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup                  $name is not set"
    exit 1
  }
}
if {![file exists $::env(FLOW_ODB)]} {
  puts "FAIL setup                  no database $::env(FLOW_ODB)"
  exit 1
}

read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "Damage: $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}

set block [ord::get_db_block]
set die   [extent [$block getDieArea]]
set core  [extent [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set site_width  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height  [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ============================================================================
# Flow settings
# ============================================================================

set config flow/config.mk
set makefile flow/flow.mk
verdict [expr {[setting $config MIN_ROUTING_LAYER] eq "M2" && [setting $config MAX_ROUTING_LAYER] eq "M7"}] \
  routing_layers "signals on [setting $config MIN_ROUTING_LAYER] to [setting $config MAX_ROUTING_LAYER] (M2 to M7)"
verdict [expr {[setting $config FLOORPLAN_UTILIZATION] == 52}] \
  utilization_setting "[setting $config FLOORPLAN_UTILIZATION]% (52%)"
verdict [expr {[lindex [setting $config ASAP7_USE_VT] 0] eq "LVT"}] \
  first_flavour "[setting $config ASAP7_USE_VT] (LVT first)"
verdict [expr {[lsearch -glob [setting $makefile FLOW_DONT_USE] DFFHQx4*] >= 0}] \
  dont_use "[setting $makefile FLOW_DONT_USE] (holds DFFHQx4)"

# ============================================================================
# Outline and utilization
# ============================================================================

set tag_master  [[ord::get_db] findMaster fakeram7_2048x39]
set line_master [[ord::get_db] findMaster fakeram7_64x256]
set tag_width   [microns [$tag_master getWidth]]
set tag_height  [microns [$tag_master getHeight]]

set macro_area 0.0
set cell_area  0.0
set slvt_cells 0
set std_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr std_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

set aspect [expr {$core_width / $core_height}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] aspect \
  [format "core %.1f x %.1f um, %.2f to 1 (about 2 to 1)" $core_width $core_height $aspect]

# The core starts at 52% of cells and macros, unless the macro stack sets
# its height or the tag row and the south pins set its width.
set start [odb::dbDoubleProperty_find $block floorplan_utilization]
set min_height [expr {14.0 + [microns [$line_master getHeight]] + 4.0 + $tag_height + 16.0}]
set min_width  [expr {16 * $tag_width + 7 * 3.0 + 8 * 15.0}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set min_width [expr {max($min_width, [lindex [box_of $bpin] 2] + 2.0 - 2 * $core_lx)}]
  }
}
if {$start eq "NULL"} {
  verdict 0 start_utilization "the database carries no starting utilization"
} else {
  set start [$start getValue]
  set height_bound [expr {$core_height <= $min_height + 2.5}]
  set width_bound  [expr {$core_width <= $min_width + 8 * $site_width + 0.1}]
  verdict [expr {$start <= 52.5 && ($start >= 51.5 || $height_bound || $width_bound)}] start_utilization \
    [format "%.2f%% at the floorplan%s" $start [expr {$start < 51.5 ? ", core at its minimum size" : ""}]]
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$placed_utilization <= 70.0}] placed_utilization \
  [format "%.2f%% of the core with taps and port buffers (70%% at most)" $placed_utilization]

set slvt_share [expr {$std_cells ? 100.0 * $slvt_cells / $std_cells : 0.0}]
verdict [expr {$slvt_share <= 35.0}] slvt_share [format "%.1f%% of %d cells (35%% at most)" $slvt_share $std_cells]

# ============================================================================
# Macros
# ============================================================================

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -command compare_indices -index 0 $found] {lindex $entry 1}]
}

proc compare_indices {left right} {
  foreach a $left b $right {
    if {$a eq ""} { return -1 }
    if {$b eq ""} { return 1 }
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return 0
}

set tags  [instances_of fakeram7_2048x39]
set lines [instances_of fakeram7_64x256]
set banks [instances_of fakeregfile_128x64]
verdict [expr {[llength $tags] == 16 && [llength $lines] == 2 && [llength $banks] == 4}] macro_count \
  "[llength $tags] tag, [llength $lines] line buffer, [llength $banks] LRU macros (16, 2, 4)"

# Tag pairs: even way mirrored, odd way not, pins facing a channel of 15 um
# or more, pairs 3 um apart, outer macros on the core edges.
set faults {}
set channels {}
set gaps {}
set tag_y [lindex [box_of [lindex $tags 0]] 1]
for {set pair 0} {$pair < [llength $tags] / 2} {incr pair} {
  set west [lindex $tags [expr {2 * $pair}]]
  set east [lindex $tags [expr {2 * $pair + 1}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "pair $pair is [$west getOrient] [$east getOrient], not MY R0"
  }
  lassign [box_of $west] west_lx west_ly west_ux
  lassign [box_of $east] east_lx east_ly east_ux
  if {$west_ly != $tag_y || $east_ly != $tag_y} {
    lappend faults "pair $pair is off the row"
  }
  lappend channels [expr {$east_lx - $west_ux}]
  if {$pair > 0} {
    lappend gaps [expr {$west_lx - $previous_ux}]
  }
  set previous_ux $east_ux
}
set first_lx [lindex [box_of [lindex $tags 0]] 0]
set last_ux  [lindex [box_of [lindex $tags end]] 2]
if {$first_lx - $core_lx >= $site_width || $core_ux - $last_ux >= $site_width} {
  lappend faults [format "outer tags stand %.3f and %.3f um from the core edges" \
    [expr {$first_lx - $core_lx}] [expr {$core_ux - $last_ux}]]
}
set narrowest [tcl::mathfunc::min {*}$channels]
if {$narrowest < 15.0} {
  lappend faults [format "a pin channel is %.3f um wide" $narrowest]
}
foreach gap $gaps {
  if {abs($gap - 3.0) > 0.1} {
    lappend faults [format "a gap between pairs is %.3f um" $gap]
  }
}
verdict [expr {![llength $faults]}] tag_row \
  [expr {[llength $faults] ? [join $faults "; "] : [format "8 pairs MY/R0, channels %.3f um, gaps %.3f um, flush" $narrowest [lindex $gaps 0]]}]

# The cells named under each way's hierarchy stand in their pair's channel
set channel_of {}
for {set pair 0} {$pair < [llength $tags] / 2} {incr pair} {
  set lx [lindex [box_of [lindex $tags [expr {2 * $pair}]]] 2]
  set ux [lindex [box_of [lindex $tags [expr {2 * $pair + 1}]]] 0]
  foreach tag [lrange $tags [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    if {[regexp {^(.*way\\?\[[0-9]+\\?\])} [$tag getName] -> prefix]} {
      dict set channel_of $prefix [list $lx $ux]
    }
  }
}
set members 0
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  dict for {prefix span} $channel_of {
    if {[string first $prefix $name] != 0} continue
    incr members
    lassign [box_of $inst] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    if {$x < [lindex $span 0] || $x > [lindex $span 1] || $y < $tag_y || $y > $tag_y + $tag_height} {
      lappend strays $name
    }
    break
  }
}
verdict [expr {[dict size $channel_of] == 16 && $members && ![llength $strays]}] way_cells \
  [expr {[llength $strays] || !$members ? "[llength $strays] of $members way cells outside their channel, such as [lrange $strays 0 1]" : "$members way cells in their pairs' channels"}]

# Line buffers near a quarter and three quarters, pins toward the middle
set faults {}
foreach pattern {obuf ibuf} orient {MY R0} fraction {0.25 0.75} {
  set found [lsearch -all -inline -regexp [lmap inst $lines {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    lappend faults "no single $pattern line buffer"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  lassign [box_of $inst] lx ly ux uy
  if {[$inst getOrient] ne $orient} {
    lappend faults "$pattern is [$inst getOrient], not $orient"
  }
  if {abs(($lx + $ux) / 2 - $core_lx - $fraction * $core_width) > 0.05 * $core_width} {
    lappend faults [format "$pattern centre at %.1f um" [expr {($lx + $ux) / 2}]]
  }
  if {$uy > $tag_y} {
    lappend faults "$pattern reaches into the tag row"
  }
}
verdict [expr {![llength $faults]}] line_buffers [expr {[llength $faults] ? [join $faults "; "] : "outbound MY near 1/4, inbound R0 near 3/4"}]

# LRU banks in pairs beyond the line buffers' backs, under the tag row
set faults {}
set outbound_box [box_of [$block findInst [lindex [lsearch -all -inline -regexp [lmap inst $lines {$inst getName}] obuf] 0]]]
set inbound_box  [box_of [$block findInst [lindex [lsearch -all -inline -regexp [lmap inst $lines {$inst getName}] ibuf] 0]]]
set west_banks 0
set east_banks 0
foreach bank $banks {
  lassign [box_of $bank] lx ly ux uy
  if {$uy > $tag_y || $ly < $core_ly + 14.0} {
    lappend faults "[$bank getName] outside the south band at ([format %.1f $lx], [format %.1f $ly])"
  } elseif {$ux <= [lindex $outbound_box 0]} {
    incr west_banks
  } elseif {$lx >= [lindex $inbound_box 2]} {
    incr east_banks
  } else {
    lappend faults "[$bank getName] between the line buffers at ([format %.1f $lx], [format %.1f $ly])"
  }
}
if {$west_banks != 2 || $east_banks != 2} {
  lappend faults "$west_banks banks west of the outbound buffer and $east_banks east of the inbound one"
}
verdict [expr {![llength $faults]}] lru_banks [expr {[llength $faults] ? [join $faults "; "] : "two beyond each line buffer"}]

# Every macro fixed, upright, on the placement grid and clear of the port strip
set faults {}
foreach inst [concat $tags $lines $banks] {
  lassign [box_of $inst] lx ly ux uy
  set column [expr {($lx - $core_lx) / $site_width}]
  set row    [expr {($ly - $core_ly) / $row_height}]
  if {![$inst isFixed] || [$inst getOrient] ni {R0 MY} ||
      abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6 ||
      $ly < $core_ly + 14.0 || $ux > $core_ux || $uy > $core_uy} {
    lappend faults [$inst getName]
  }
}
verdict [expr {![llength $faults]}] macro_grid [expr {[llength $faults] ? "faults: [join $faults {, }]" : "fixed, R0 or MY, on the site and row grid, above the port strip"}]

# ============================================================================
# Keep-outs
# ============================================================================

# A hard blockage fills each gap between pairs; no cell stands on a macro,
# a hard blockage or the macros' 2 um halo.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [extent [$blockage getBBox]]
  }
}
set covered 0
for {set pair 1} {$pair < 8} {incr pair} {
  set lx [lindex [box_of [lindex $tags [expr {2 * $pair - 1}]]] 2]
  set ux [lindex [box_of [lindex $tags [expr {2 * $pair}]]] 0]
  foreach box $blockages {
    if {[lindex $box 0] <= $lx + 0.001 && [lindex $box 2] >= $ux - 0.001 &&
        [lindex $box 1] <= $tag_y + 0.001 && [lindex $box 3] >= $tag_y + $tag_height - 0.001} {
      incr covered
      break
    }
  }
}
verdict [expr {$covered == 7}] gap_blockages "$covered of 7 pair gaps under a hard blockage"

# Rows stop short of the keep-outs. Cells are judged once they are legal:
# after global placement they still overlap and only the taps are judged.
set keepouts $blockages
foreach inst [concat $tags $lines $banks] {
  lassign [box_of $inst] lx ly ux uy
  lappend keepouts [list [expr {$lx - 2.0}] [expr {$ly - 2.0}] [expr {$ux + 2.0}] [expr {$uy + 2.0}]]
}

proc overlapping {box keepouts} {
  lassign $box lx ly ux uy
  foreach keepout $keepouts {
    lassign $keepout keep_lx keep_ly keep_ux keep_uy
    if {$lx < $keep_ux - 0.001 && $keep_lx < $ux - 0.001 && $ly < $keep_uy - 0.001 && $keep_ly < $uy - 0.001} {
      return 1
    }
  }
  return 0
}

set rows_in 0
foreach row [$block getRows] {
  incr rows_in [overlapping [box_of $row] $keepouts]
}

set legal 1
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] lx ly
  set column [expr {($lx - $core_lx) / $site_width}]
  set row    [expr {($ly - $core_ly) / $row_height}]
  if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
    set legal 0
  }
  lappend cells $inst
}
set intruders {}
foreach inst $cells {
  if {!$legal && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  if {[overlapping [box_of $inst] $keepouts]} {
    lappend intruders [$inst getName]
  }
}
set judged [expr {$legal ? "cells" : "taps (cells are not yet legal)"}]
verdict [expr {!$rows_in && ![llength $intruders]}] keep_outs \
  [expr {$rows_in || [llength $intruders] ?
    "$rows_in rows and [llength $intruders] $judged on a macro, its 2 um halo or a hard blockage" :
    "no row and no $judged on a macro, its 2 um halo or a hard blockage"}]

# ============================================================================
# Pins
# ============================================================================

# South ports on the south edge, north ports on the north edge, the rest on
# the west edge inside the south band; none on the east edge. Vertical pins
# alternate M5 and M7 from west to east.
set south {}
set north {}
set faults {}
lassign $die die_lx die_ly die_ux die_uy
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  set shape [lindex [$bpin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [box_of $bpin] lx ly ux uy
  if {$lx < $die_lx || $ly < $die_ly || $ux > $die_ux || $uy > $die_uy} {
    lappend faults "$name lies outside the die"
  } elseif {[string match south_* $name]} {
    if {$ly != $die_ly} {
      lappend faults "$name is not on the south edge"
    } else {
      lappend south [list [expr {($lx + $ux) / 2}] $name $layer]
    }
  } elseif {[string match north_* $name]} {
    if {$uy != $die_uy} {
      lappend faults "$name is not on the north edge"
    } else {
      lappend north [list [expr {($lx + $ux) / 2}] $name $layer]
    }
  } else {
    if {$lx != $die_lx} { lappend faults "$name is not on the west edge" }
    if {$uy > $tag_y} { lappend faults "$name is above the south band" }
    if {$layer ne "M4"} { lappend faults "$name is on $layer, not M4" }
  }
}
foreach edge {south north} {
  set slot 0
  foreach entry [lsort -real -index 0 [set $edge]] {
    set expected [expr {$slot % 2 ? "M7" : "M5"}]
    if {[lindex $entry 2] ne $expected} {
      lappend faults "[lindex $entry 1] is on [lindex $entry 2], not $expected"
    }
    incr slot
  }
}
verdict [expr {![llength $faults]}] pin_sides_layers \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 2]" : "[llength $south] south and [llength $north] north on M5/M7, the rest west on M4"}]

# South order: 32 lanes west to east, each byte k of the four data buses in
# the revision's order, and the narrow fields in one group after lane 15.
set buses [expr {$::env(FLOW_REVISION) eq "b" ?
  {south_lco_rx_data south_install_data south_lco_tx_data south_victim_data} :
  {south_victim_data south_install_data south_lco_tx_data south_lco_rx_data}}]
set ordered [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
set narrow_count [expr {[llength $ordered] - 32 * 32}]
set position 0
set faults {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    set group [lrange $ordered $position [expr {$position + $narrow_count - 1}]]
    foreach name $group {
      if {[regexp {_data\[} $name]} { lappend faults "$name in the narrow group" }
    }
    set victim   [lsearch -all -glob $group south_victim_*]
    set received [lsearch -all -glob $group south_lco_rx_*]
    set first    [lindex $buses 0]
    if {![llength $victim] || ![llength $received] ||
        ($first eq "south_victim_data" && [lindex $victim end] > [lindex $received 0]) ||
        ($first eq "south_lco_rx_data" && [lindex $received end] > [lindex $victim 0])} {
      lappend faults "victim and castout-in fields out of order in the narrow group"
    }
    incr position $narrow_count
  }
  foreach bus $buses {
    for {set bit 0} {$bit < 8} {incr bit} {
      set expected "$bus\[[expr {8 * $lane + $bit}]\]"
      if {[lindex $ordered $position] ne $expected} {
        lappend faults "slot $position holds [lindex $ordered $position], not $expected"
      }
      incr position
    }
  }
}
verdict [expr {![llength $faults]}] south_order \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 1]" : "rev [string toupper $::env(FLOW_REVISION)] lanes, $narrow_count narrow pins between lanes 15 and 16"}]

# The committed pin files are what the generator writes from its table
set stale {}
foreach revision {a b} {
  set committed [open flow/pins_rev$revision.tcl]
  set text [read $committed]
  close $committed
  if {[catch {exec python3 flow/pins.py --revision $revision} generated] || $generated ne [string trimright $text "\n"]} {
    lappend stale pins_rev$revision.tcl
  }
}
verdict [expr {![llength $stale]}] pin_files [expr {[llength $stale] ? "out of date with flow/pins.py: $stale" : "rev A and rev B match flow/pins.py"}]

# ============================================================================
# Routing and supply layers
# ============================================================================

# No signal pin above M7, and supply straps on M8 and M9
set faults {}
set top_level [[[ord::get_db] getTech] findLayer M7]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
          lappend faults "[$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    lappend faults "no $net net"
    continue
  }
  foreach swire [$found getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
foreach layer {M8 M9} {
  if {$layer ni $supply_layers} { lappend faults "no supply straps on $layer" }
}
verdict [expr {![llength $faults]}] layers \
  [expr {[llength $faults] ? [join $faults "; "] : "signals to M7, supply straps on $supply_layers"}]

# ============================================================================
# Scan chains
# ============================================================================

# Each scan_in[i] reaches scan_out[i] through scan flops (SI to QN), with
# buffers and inverters between them; chains 0 to 15 nearly equal in length.
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    # A flop that drives a functional port through a buffer still links on
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop [$iterm getInst]]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {![llength $scan_flops]} {
  puts [format "SKIP %-22s %s" chains "the netlist holds no scan flops yet"]
  incr skipped
} else {
  set faults {}
  set lengths {}
  set on_chain 0
  for {set chain 0} {$chain < 17} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {!$ended && $length <= [llength $scan_flops]} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        lappend faults "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $object" }
        set ended 1
      } else {
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
    lappend lengths $length
    incr on_chain $length
  }
  set core_lengths [lrange $lengths 0 15]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$on_chain != [llength $scan_flops]} {
    lappend faults "$on_chain of [llength $scan_flops] scan flops on a chain"
  }
  if {$spread > max(1, 0.02 * [tcl::mathfunc::max {*}$core_lengths])} {
    lappend faults "core chains differ by $spread flops"
  }
  verdict [expr {![llength $faults]}] chains \
    [expr {[llength $faults] ? [join $faults "; "] : "17 chains, core chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ring chain [lindex $lengths 16]"}]
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $failures failed, $skipped not applicable"
exit [expr {$failures ? 1 : 0}]
