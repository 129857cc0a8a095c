# ----------------------------------------------------------------------------
# revb_pins.tcl  Rev B pins on rev A's route
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/revb_common.tcl

if {![info exists ::env(SOUTH_BUDGET_PS)] || $::env(SOUTH_BUDGET_PS) != 588} {
  error "revb_pins.tcl: rev B is timed with SOUTH_BUDGET_PS=588"
}

load_design reva_6_final.odb reva_6_final.sdc
set block [ord::get_db_block]

remove_fillers
set pins_before [revb::pin_signatures $block]
set ports_before [dict create]
foreach bterm [$block getBTerms] {
  dict set ports_before [$bterm getName] [revb::pin_centre $bterm]
}

# ============================================================================
# Pins
# ============================================================================

source [file join $eco_dir .. flow pins_revb.tcl]

set moved_ports {}
foreach bterm [$block getBTerms] {
  if {[revb::pin_centre $bterm] ne [dict get $ports_before [$bterm getName]]} {
    lappend moved_ports $bterm
  }
}
utl::report "revb_pins: [llength $moved_ports] pins moved"

# ============================================================================
# Cells stay
# ============================================================================

# Every register, hold cell and port buffer stays where rev A placed it, so
# that no cell moves and no clock net changes; only the port nets, from
# each pin to its first cell, are routed again. The data lanes' pins move
# 8.64 um and the narrow groups' 23 to 62 um (revb_cost.tcl), which the
# 588 ps budget leaves room for. The distance from each moved pin to the
# cells of its net is reported for the record.
set farthest 0.0
set farthest_port ""
foreach bterm $moved_ports {
  lassign [revb::pin_centre $bterm] x y
  foreach iterm [[$bterm getNet] getITerms] {
    set distance [revb::distance [$iterm getInst] $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
  }
}
utl::report [format "revb_pins: farthest cell on a moved pin's net %.1f um (%s)" $farthest $farthest_port]

# ============================================================================
# Touched nets
# ============================================================================

revb::export_touched $block [revb::touched_nets $block $pins_before] revb_1
