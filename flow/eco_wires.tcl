# ----------------------------------------------------------------------------
# eco_wires.tcl  Digest of a net's routed wire
# ----------------------------------------------------------------------------

package require md5

namespace eval lco_eco {}

# Every entry of the wire, so that any change of a segment or via shows
proc lco_eco::wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return [md5::md5 -hex $entries]
}
