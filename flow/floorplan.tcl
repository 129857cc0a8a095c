# ----------------------------------------------------------------------------
# floorplan.tcl  Macro placement and blockages of l3_lco
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc to_microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]

set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Macro y on a common multiple of the row height and the M4 track pitch
set grid 2.16

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ============================================================================
# Macros by query
# ============================================================================

# Instances of one master, ordered by the numbers in their names (the way or
# bank index), whatever the hierarchy separator.
proc macros_of {master count {indexed 1}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan.tcl: expected $count instances of $master, found [llength $found]"
  }
  set ordered [lsort -command compare_indices -index 0 $found]
  for {set i 1} {$indexed && $i < $count} {incr i} {
    if {[lindex $ordered $i 0] eq [lindex $ordered [expr {$i - 1}] 0]} {
      error "floorplan.tcl: instances of $master have no distinct index: [[lindex $ordered $i 1] getName]"
    }
  }
  return [lmap entry $ordered {lindex $entry 1}]
}

proc compare_indices {left right} {
  foreach a $left b $right {
    if {$a eq ""} { return -1 }
    if {$b eq ""} { return 1 }
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return 0
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %-36s %-4s at (%9.3f, %8.3f)" [$inst getName] $orient $x $y]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

set tags    [macros_of fakeram7_2048x39 16]
set lines   [macros_of fakeram7_64x256 2 0]
set banks   [macros_of fakeregfile_128x64 4]

set outbound [lsearch -all -inline -regexp [lmap inst $lines {$inst getName}] {obuf}]
set inbound  [lsearch -all -inline -regexp [lmap inst $lines {$inst getName}] {ibuf}]
if {[llength $outbound] != 1 || [llength $inbound] != 1} {
  error "floorplan.tcl: line buffers not told apart by obuf and ibuf: [lmap inst $lines {$inst getName}]"
}
set outbound [$block findInst [lindex $outbound 0]]
set inbound  [$block findInst [lindex $inbound 0]]

# ============================================================================
# Tag row
# ============================================================================

# Way 2p is mirrored (MY) and way 2p+1 is not (R0), so that both face the
# pair's pin channel. Read pins, the lower third, face the south band. The
# outer macros meet the core edges, and the channel takes what is left.
lassign [size_of [lindex $tags 0]] tag_width tag_height
set tag_sites     [expr {int(ceil($tag_width / $site_width - 1e-9))}]
set gap_sites     [expr {int(round(3.0 / $site_width))}]
set core_sites    [expr {int(floor($core_width / $site_width + 1e-9))}]
set channel_sites [expr {($core_sites - 16 * $tag_sites - 7 * $gap_sites) / 8}]
if {$channel_sites * $site_width < 15.0} {
  error "floorplan.tcl: tag pin channel of [expr {$channel_sites * $site_width}] um is under 15 um"
}

# The north band needs only a few rows for the north port registers. The
# height that it gives up goes to the south band, whose horizontal routing
# overflows.
set north_band 6.0
set tag_y [snap_down [expr {$core_uy - $north_band - $tag_height}] $grid]

set pair_sites [expr {2 * $tag_sites + $channel_sites + $gap_sites}]
set gaps {}
for {set pair 0} {$pair < 8} {incr pair} {
  set west_x [expr {$core_lx + $pair * $pair_sites * $site_width}]
  set east_x [expr {$west_x + ($tag_sites + $channel_sites) * $site_width}]
  place_at [lindex $tags [expr {2 * $pair}]]     $west_x $tag_y MY
  place_at [lindex $tags [expr {2 * $pair + 1}]] $east_x $tag_y R0
  if {$pair < 7} {
    lappend gaps [list [expr {$east_x + $tag_width}] [expr {$west_x + $pair_sites * $site_width}]]
  }
}

# The pairs stand back to back; their 3 um gap takes no cells.
foreach gap $gaps {
  lassign $gap gap_lx gap_ux
  odb::dbBlockage_create $block [to_dbu $gap_lx] [to_dbu $tag_y] [to_dbu $gap_ux] [to_dbu [expr {$tag_y + $tag_height}]]
}

# Channel mouths. FLOORPLAN_MOUTH_DENSITY (percent) caps the cell density
# where each channel opens to the bands, for when global routing overflows
# there; unset, the mouths are left open.
if {[info exists ::env(FLOORPLAN_MOUTH_DENSITY)] && $::env(FLOORPLAN_MOUTH_DENSITY) ne ""} {
  set mouth 10.0
  for {set pair 0} {$pair < 8} {incr pair} {
    set channel_lx [expr {$core_lx + ($pair * $pair_sites + $tag_sites) * $site_width}]
    set channel_ux [expr {$core_lx + ($pair * $pair_sites + $tag_sites + $channel_sites) * $site_width}]
    foreach {mouth_ly mouth_uy} [list \
        [expr {$tag_y - $mouth / 2}] [expr {$tag_y + $mouth}] \
        [expr {$tag_y + $tag_height - $mouth}] [expr {min($tag_y + $tag_height + $mouth / 2, $core_uy)}]] {
      set blockage [odb::dbBlockage_create $block [to_dbu $channel_lx] [to_dbu $mouth_ly] [to_dbu $channel_ux] [to_dbu $mouth_uy]]
      $blockage setSoft
      $blockage setMaxDensity $::env(FLOORPLAN_MOUTH_DENSITY)
    }
  }
  utl::report "Channel mouths capped at $::env(FLOORPLAN_MOUTH_DENSITY)% density"
}

# ============================================================================
# South band
# ============================================================================

# The port strip along the south edge holds the port registers.
set port_strip 14.0
set band_ly    [snap_up [expr {$core_ly + $port_strip}] $grid]

# Line buffers near a quarter and three quarters of the width, pins facing
# the middle: the outbound one mirrored, the inbound one not.
lassign [size_of $outbound] line_width line_height
set outbound_x [snap_down [expr {$core_lx + $core_width / 4 - $line_width / 2}] $site_width]
set inbound_x  [snap_down [expr {$core_lx + 3 * $core_width / 4 - $line_width / 2}] $site_width]
place_at $outbound $outbound_x $band_ly MY
place_at $inbound  $inbound_x  $band_ly R0

# LRU banks. FLOORPLAN_LRU_PLACE chooses where the four banks stand, ends by
# default, since the other two leave the middle of the band overflowing in
# global routing (run route_ends):
#   middle  in the middle of the band, each pair facing the decide stage
#           between them, with a channel behind the inner bank;
#   top     in one row flush under the two middle tag macros, the outer banks
#           facing the middle pairs' channel mouths and the inner two a
#           shared channel;
#   ends    two beyond each line buffer's back, each pair facing a shared
#           channel, flush under the tag row.
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_channel [expr {ceil(15.0 / $site_width) * $site_width}]
set middle_x     [expr {$core_lx + $core_width / 2}]
set lru_place    ends
if {[info exists ::env(FLOORPLAN_LRU_PLACE)] && $::env(FLOORPLAN_LRU_PLACE) ne ""} {
  set lru_place $::env(FLOORPLAN_LRU_PLACE)
}
set halo_y $::env(MACRO_ROWS_HALO_Y)
set halo_x $::env(MACRO_ROWS_HALO_X)
switch -- $lru_place {
  middle {
    set middle_gap 30.0
    set bank_y [snap_down [expr {($band_ly + $tag_y - $bank_height) / 2}] $grid]
    set bank_x [list \
      [expr {$middle_x - $middle_gap / 2 - 2 * $bank_width - $bank_channel}] \
      [expr {$middle_x - $middle_gap / 2 - $bank_width}] \
      [expr {$middle_x + $middle_gap / 2}] \
      [expr {$middle_x + $middle_gap / 2 + $bank_width + $bank_channel}]]
    set bank_orient {MY MY R0 R0}
  }
  top {
    set inner_channel [expr {ceil(12.0 / $site_width) * $site_width}]
    set bank_y [snap_down [expr {$tag_y - 2 * $halo_y - $bank_height}] $grid]
    set bank_x [list \
      [expr {$middle_x - $inner_channel / 2 - 2 * $bank_width}] \
      [expr {$middle_x - $inner_channel / 2 - $bank_width}] \
      [expr {$middle_x + $inner_channel / 2}] \
      [expr {$middle_x + $inner_channel / 2 + $bank_width}]]
    set bank_orient {R0 MY R0 MY}
  }
  ends {
    set clearance 10.0
    set bank_y [snap_down [expr {$tag_y - 2 * $halo_y - $bank_height}] $grid]
    set west_ux [expr {$outbound_x - $clearance}]
    set east_lx [expr {$inbound_x + $line_width + $clearance}]
    set bank_x [list \
      [expr {$west_ux - 2 * $bank_width - $bank_channel}] \
      [expr {$west_ux - $bank_width}] \
      [expr {$east_lx}] \
      [expr {$east_lx + $bank_width + $bank_channel}]]
    set bank_orient {MY R0 MY R0}
  }
  default {
    error "floorplan.tcl: FLOORPLAN_LRU_PLACE is $lru_place, not middle, top or ends"
  }
}
utl::report "LRU banks: $lru_place"
foreach bank $banks x $bank_x orient $bank_orient {
  place_at $bank [snap_down $x $site_width] $bank_y $orient
}
