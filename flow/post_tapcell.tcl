# ----------------------------------------------------------------------------
# post_tapcell.tcl  Cells held in place for global placement
# ----------------------------------------------------------------------------

# Way registers in their channels, then south port registers at their pins.
# Both stay FIRM through global placement; post_global_place.tcl frees them.
source [file join [file dirname [info script]] way_cells.tcl]
source [file join [file dirname [info script]] port_cells.tcl]
