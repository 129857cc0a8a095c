# ----------------------------------------------------------------------------
# views_sdc.tcl  One mode's constraints as written for hand-off
# ----------------------------------------------------------------------------

source $::env(VIEWS_OUT)/work/platform.tcl
set corners {SS TT FF}

# ============================================================================
# Corners and parasitics
# ============================================================================

suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_OUT)/l3_lco_$corner.spef
}

# ============================================================================
# Constraints
# ============================================================================

# The mode's SDC files, read from the project's root as sign-off reads them,
# with the tree built
set ::clock_tree_built 1
source $::env(VIEWS_OUT)/work/mode_$::env(VIEWS_MODE).tcl

write_sdc -no_timestamp $::env(VIEWS_OUT)/l3_lco_$::env(VIEWS_MODE).sdc
