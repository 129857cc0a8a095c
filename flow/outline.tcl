# ----------------------------------------------------------------------------
# outline.tcl  Die and core size from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# ============================================================================
# Grid and macro sizes
# ============================================================================

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]

# The die margin and every macro's y sit on a common multiple of the row
# height and the M4 track pitch, so that the macro pins meet M4 tracks.
set grid   2.16
set margin $grid

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline.tcl: no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size fakeram7_2048x39] tag_width tag_height
lassign [master_size fakeram7_64x256]  line_width line_height

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ============================================================================
# Height
# ============================================================================

# South band: port strip, line buffers, halo. Tag row. North band.
set port_strip  14.0
set north_band  16.0
set halo        $::env(MACRO_ROWS_HALO_Y)
set tag_bottom  [round_up [expr {[round_up $port_strip $grid] + $line_height + 2 * $halo}] $grid]
set min_height  [round_up [expr {$tag_bottom + $tag_height + $north_band}] $grid]

set height [expr {max(sqrt($core_target / 2.0), $min_height)}]
set height [round_up $height [ord::dbu_to_microns [$site getHeight]]]

# The outline frozen at RTL freeze overrides the derived one, so that later
# RTL changes keep the die that the limits hold.
if {[info exists ::env(LCO_CORE_HEIGHT)]} {
  set height $::env(LCO_CORE_HEIGHT)
}

# ============================================================================
# Width
# ============================================================================

# Sixteen tag macros in eight mirrored pairs, pairs 3 um apart, each pair
# around a pin channel of at least 15 um; the outer macros meet the core edge.
set tag_sites     [expr {int(ceil($tag_width / $site_width - 1e-9))}]
set gap_sites     [expr {int(round(3.0 / $site_width))}]
set fixed_sites   [expr {16 * $tag_sites + 7 * $gap_sites}]
set channel_min   [expr {int(ceil(15.0 / $site_width - 1e-9))}]
set channel_sites [expr {int(floor(($core_target / $height / $site_width - $fixed_sites) / 8.0))}]
set channel_sites [expr {max($channel_sites, $channel_min)}]
if {[info exists ::env(LCO_TAG_CHANNEL_SITES)]} {
  set channel_sites $::env(LCO_TAG_CHANNEL_SITES)
}

# The south pins are fixed by the pin file, so the die must also carry them.
set pin_extent 0.0
set pin_file [open $::env(FOOTPRINT_TCL)]
foreach {match x} [regexp -all -inline {\-location "?([0-9.]+)} [read $pin_file]] {
  set pin_extent [expr {max($pin_extent, $x)}]
}
close $pin_file
while {($fixed_sites + 8 * $channel_sites) * $site_width + 2 * $margin < $pin_extent + 2.0} {
  incr channel_sites
}
set width [expr {($fixed_sites + 8 * $channel_sites) * $site_width}]

# ============================================================================
# Outline
# ============================================================================

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
    "Cell area (um2)"              [format %.1f $cell_area] \
    "Macro area (um2)"             [format %.1f $macro_area] \
    "Target utilization (%)"       $::env(FLOORPLAN_UTILIZATION) \
    "Core area at target (um2)"    [format %.1f $core_target] \
    "Minimum core height (um)"     [format %.3f $min_height] \
    "Tag pin channel (um)"         [format %.3f [expr {$channel_sites * $site_width}]] \
    "Core (um)"                    [format "%.3f x %.3f" $width $height] \
    "Die (um)"                     [format "%.3f x %.3f" $die_width $die_height] \
    "Starting utilization (%)"     [format %.2f $start_utilization]] {
  puts $report [format "%-28s %s" $label $value]
  utl::report [format "Outline: %-28s %s" $label $value]
}
close $report

# The placed design carries its starting figures for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization $start_utilization
