# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock gates by span, macro clock pins off the macro tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_gates.tcl]
lco_clock_gates::split_all
global_connect

source [file join [file dirname [info script]] macro_clock.tcl]
lco_macro_clock::detach
