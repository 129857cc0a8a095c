# ----------------------------------------------------------------------------
# rerouted_net.tcl  One untouched net in the north band loses its wire
# ----------------------------------------------------------------------------

# A two-pin net above y = 200 um, far from every pin that rev B moves
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if {[$candidate isSpecial] || [$candidate getWire] eq "NULL"} continue
  if {[[$candidate getTermBBox] yMin] > [ord::microns_to_dbu 200.0] && [llength [$candidate getITerms]] == 2} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "rerouted_net.tcl: no two-pin net in the north band"
}
odb::dbWire_destroy [$net getWire]
puts "rerouted_net.tcl: wire of [$net getName] removed"
