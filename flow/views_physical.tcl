# ----------------------------------------------------------------------------
# views_physical.tcl  Abstract, gate netlist and pin table of a layout
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set work $::env(VIEWS_OUT)/work
file mkdir $work

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/l3_lco.lef

# ============================================================================
# Netlist
# ============================================================================

# Fill, decap and tap cells have no signal pin and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)/l3_lco.v

set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_only} {
    incr counted
  }
}
puts "views: [llength [$block getInsts]] instances, $counted in the netlist"

# ============================================================================
# Pin table
# ============================================================================

proc microns {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

set table [open $work/pins.tsv w]
set die [$block getDieArea]
puts $table [join [list die - - - [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
  }
}
close $table
puts "views: [llength [$block getBTerms]] block terminals"
