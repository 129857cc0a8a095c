# ----------------------------------------------------------------------------
# post_global_route.tcl  Slack at global route, for judging the run
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]
report_stage_slack global_route
