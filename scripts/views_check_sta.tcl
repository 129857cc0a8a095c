# ----------------------------------------------------------------------------
# views_check_sta.tcl  Hand-off views as an integrator's sta reads them
# ----------------------------------------------------------------------------

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# ============================================================================
# Timing models
# ============================================================================

if {$::env(VIEWS_CHECK_TASK) eq "liberty"} {
  foreach file $::env(VIEWS_CHECK_LIBS) {
    if {[catch {read_liberty $file} error]} {
      puts "views_check: unread [file tail $file] $error"
      continue
    }
    set library [file rootname [file tail $file]]
    set cells [get_lib_cells -quiet $library/*]
    set names [lmap cell $cells { get_name $cell }]
    set pins [get_lib_pins -quiet $library/l3_lco/*]
    puts "views_check: library [file tail $file] $names [llength $pins] pins"
  }
  exit 0
}

# ============================================================================
# Netlist, parasitics and one mode's constraints
# ============================================================================

set folder $::env(VIEWS_CHECK_FOLDER)
set mode $::env(VIEWS_CHECK_MODE)

suppress_msg 1212
foreach file $::env(VIEWS_CHECK_LIBS) {
  read_liberty $file
}
read_verilog $folder/l3_lco.v
link_design l3_lco
puts "views_check: linked [llength [get_cells *]] instances"

read_spef $folder/l3_lco_SS.spef
report_parasitic_annotation
read_sdc $folder/l3_lco_$mode.sdc
source flow/views_gates.tcl
open_clock_gates $folder/l3_lco_$mode.sdc
puts "views_check: constrained"

foreach line [split [captured { check_setup -verbose }] \n] {
  if {[string trim $line] ne ""} {
    puts "views_check: check_setup $line"
  }
}
set setup [captured { report_worst_slack -max -digits 1 }]
set hold [captured { report_worst_slack -min -digits 1 }]
puts "views_check: slack setup [lindex $setup end] ps, hold [lindex $hold end] ps"
