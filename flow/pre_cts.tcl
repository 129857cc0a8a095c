# ----------------------------------------------------------------------------
# pre_cts.tcl  Macro clock pins off the tree builder's macro tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_clock.tcl]
lco_macro_clock::detach
