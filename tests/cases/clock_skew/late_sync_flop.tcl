# ----------------------------------------------------------------------------
# late_sync_flop.tcl  Hold buffer chain before a reset synchronizer flop
# ----------------------------------------------------------------------------

# The synchronizer's flop names are kept through synthesis
set pin [get_pins {u_core_reset.sync_stage_first*/CLK}]
if {[llength $pin] != 1} {
  error "late_sync_flop: [llength $pin] synchronizer clock pins, not one"
}
set flop [sta::sta_to_db_inst [$pin instance]]
lassign [$flop getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

set before [get_property $pin arrival_max_rise]
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location $location -buffer_name late_sync_$stage
}
puts [format "late_sync_flop: %s behind 8 hold buffers, arrival %.1f ps before, %.1f ps after" \
  [get_full_name $pin] $before [get_property $pin arrival_max_rise]]
