# ----------------------------------------------------------------------------
# far_register.tcl  Install data bit 0's register moved 100 um north
# ----------------------------------------------------------------------------

# The port may hang on an output buffer, so the register is found by walking
# back through the buffers.
set block [ord::get_db_block]
set net [[$block findBTerm {south_install_data[0]}] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "far_register.tcl: no driver on [$net getName]"
  }
  if {[[$driver getMaster] isSequential]} {
    set box [$driver getBBox]
    $driver setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 100.0]}]
    break
  }
  set net [[$driver findITerm A] getNet]
}
