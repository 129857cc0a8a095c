# ----------------------------------------------------------------------------
# stage_timing.tcl  Slow-corner timing of a database before routing
# ----------------------------------------------------------------------------

if {![info exists ::env(FLOW_ODB)] || ![file exists $::env(FLOW_ODB)]} {
  puts "FAIL stage_timing: no database in FLOW_ODB"
  exit 1
}
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Libraries and design
# ============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*]
  }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64} {
  lappend libs $lib_dir/$macro.lib
}
if {[llength $libs] != 18} {
  puts "FAIL stage_timing: [llength $libs] Liberty files found, 18 expected"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

set ::SIGNOFF_MODE $mode
if {[info exists ::env(FLOW_CLOCK_BUILT)] && $::env(FLOW_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. flow l3_lco.sdc]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source [file join [file dirname [info script]] .. flow parasitics.tcl]
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

set setup [worst_slack -max]
set tns   [total_negative_slack -max]
set hold  [worst_slack -min]
puts [format "stage_timing %s SS: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
