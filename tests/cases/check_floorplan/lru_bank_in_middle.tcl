# ----------------------------------------------------------------------------
# lru_bank_in_middle.tcl  LRU bank 0 moved between the line buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {gen_lru\\?\[0\\?\]} [$inst getName]]} {
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] $y
    $inst setPlacementStatus FIRM
  }
}
