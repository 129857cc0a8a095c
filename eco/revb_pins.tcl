# ----------------------------------------------------------------------------
# revb_pins.tcl  Rev B pins and port registers on rev A's route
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
set port_at [dict create]
foreach bterm [$block getBTerms] {
  dict set ports_before [$bterm getName] [revb::pin_centre $bterm]
  dict set port_at [revb::pin_centre $bterm] $bterm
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
# Lanes: partners trade registers and buffer chains
# ============================================================================

# Within a byte lane, victim data bit i and castout-in data bit i take each
# other's pin place. Each pin then keeps the wire and the hold buffer chain
# that stand at its new place, and its register takes the exact place of the
# partner's register, so that only the registers' other nets change. The
# chains are plain buffers, so the function stays as it was.
proc pure_chain {bterm} {
  if {[$bterm getIoType] ne "INPUT"} {
    return {}
  }
  lassign [revb::chain_of [$bterm getNet] INPUT] cells registers
  if {[llength $registers] != 1 || [[lindex $registers 0] getMaster] eq "NULL"
      || [[[lindex $registers 0] getMaster] isBlock]} {
    return {}
  }
  foreach inst $cells {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
  }
  return [lindex $registers 0]
}

set swapped [dict create]
set pairs 0
foreach bterm $moved_ports {
  set name [$bterm getName]
  if {[dict exists $swapped $name]} continue
  set centre [revb::pin_centre $bterm]
  if {![dict exists $port_at $centre]} continue
  set partner [dict get $port_at $centre]
  if {[revb::pin_centre $partner] ne [dict get $ports_before $name]} continue
  set register [pure_chain $bterm]
  set partner_register [pure_chain $partner]
  if {$register eq "" || $partner_register eq ""
      || [[$register getMaster] getName] ne [[$partner_register getMaster] getName]} continue

  # Registers trade places
  set place [$register getLocation]
  set orient [$register getOrient]
  $register setOrient [$partner_register getOrient]
  $register setLocation {*}[$partner_register getLocation]
  $partner_register setOrient $orient
  $partner_register setLocation {*}$place

  # Each register takes the chain that now ends at its D pin
  set data [[$register findITerm D] getNet]
  set partner_data [[$partner_register findITerm D] getNet]
  [$register findITerm D] disconnect
  [$partner_register findITerm D] disconnect
  [$register findITerm D] connect $partner_data
  [$partner_register findITerm D] connect $data

  # Each port takes the net whose wire reaches its new pin, under its name
  set net [$bterm getNet]
  set partner_net [$partner getNet]
  set partner_name [$partner_net getName]
  $bterm disconnect
  $partner disconnect
  $bterm connect $partner_net
  $partner connect $net
  $net rename "revb_swap_[$net getId]"
  $partner_net rename $name
  $net rename $partner_name

  dict set swapped $name 1
  dict set swapped [$partner getName] 1
  incr pairs
}
utl::report "revb_pins: $pairs lane pin pairs traded registers and chains"

# ============================================================================
# Narrow group: port cells follow their pins
# ============================================================================

# Every other moved pin takes its register and the buffers between them
# along by its own move, and the moved cells are legalized among the locked
# rest.
set movers [dict create]
foreach bterm $moved_ports {
  if {[dict exists $swapped [$bterm getName]]} continue
  lassign [dict get $ports_before [$bterm getName]] old_x old_y
  lassign [revb::pin_centre $bterm] new_x new_y
  set shift [ord::microns_to_dbu [expr {$new_x - $old_x}]]
  lassign [revb::chain_of [$bterm getNet] [$bterm getIoType]] cells registers
  foreach inst [concat $cells $registers] {
    if {[[$inst getMaster] isBlock] || [dict exists $movers [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    dict set movers [$inst getName] $inst
  }
}
utl::report "revb_pins: [dict size $movers] cells follow [expr {[llength $moved_ports] - [dict size $swapped]}] narrow pins"
revb::legalize $block [dict values $movers]

set distant {}
set farthest 0.0
foreach bterm $moved_ports {
  lassign [revb::pin_centre $bterm] x y
  lassign [revb::chain_of [$bterm getNet] [$bterm getIoType]] cells registers
  foreach inst $registers {
    set distance [revb::distance $inst $x $y]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $revb::reach_um} {
      lappend distant "[$bterm getName] [$inst getName] [format %.1f $distance] um"
    }
  }
}
utl::report [format "revb_pins: farthest register of a moved pin %.1f um" $farthest]
if {[llength $distant]} {
  foreach line [lrange $distant 0 19] {
    puts "  beyond reach: $line"
  }
  error "revb_pins.tcl: [llength $distant] port registers stay beyond $revb::reach_um um of their pins"
}

# ============================================================================
# Touched nets
# ============================================================================

revb::export_touched $block [revb::touched_nets $block $pins_before] revb_1
