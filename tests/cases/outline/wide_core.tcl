# ----------------------------------------------------------------------------
# wide_core.tcl  Core and die widened by 40 um to the east
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set extra [ord::microns_to_dbu 40.0]

set die [$block getDieArea]
$die set_xhi [expr {[$die xMax] + $extra}]
$block setDieArea $die

set core [$block getCoreArea]
$core set_xhi [expr {[$core xMax] + $extra}]
$block setCoreArea $core
