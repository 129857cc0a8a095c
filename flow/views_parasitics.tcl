# ----------------------------------------------------------------------------
# views_parasitics.tcl  Extracted parasitics of a layout at one corner
# ----------------------------------------------------------------------------

source $::env(VIEWS_OUT)/work/platform.tcl
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_ODB)

# The platform ships one set of rules, so each corner's SPEF is extracted
# from the same model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEWS_OUT)/l3_lco_$corner.spef
