# ----------------------------------------------------------------------------
# post_place_skip_io.tcl  Scan chains stitched on the first placement
# ----------------------------------------------------------------------------

# The placement without ports gives each flop a location; the chains follow
# it, and the global placement that comes next sees their nets.
source [file join [file dirname [info script]] scan.tcl]
lco_scan::scan_stitch $::env(RESULTS_DIR)/scan_chains.json

# The chains' output cells need their supplies.
global_connect
