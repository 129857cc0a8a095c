# ----------------------------------------------------------------------------
# pre_floorplan.tcl  Scan flops into the netlist, then the outline
# ----------------------------------------------------------------------------

# The outline is sized from the cell area with the scan flops, since they are
# in the netlist before placement.
source [file join [file dirname [info script]] scan.tcl]
lco_scan::scan_swap

source [file join [file dirname [info script]] outline.tcl]
