# ----------------------------------------------------------------------------
# scan_shift_netlist.tcl  Gate netlist of a database for scan simulation
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)

# Taps, fillers and decaps carry no function, so they stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
utl::report "Scan netlist: $::env(SCAN_NETLIST), [llength $physical] physical masters left out"
