# ----------------------------------------------------------------------------
# cut_round.tcl  A check round routed in full context
# ----------------------------------------------------------------------------

# A round of a cut step (STEP_r1 to STEP_r3) starts from the database that
# the check wrote (STEP_rN_edit.odb): the spliced cut, with the wires of every
# net that a new marker named removed. No cell moves in a round, so it is
# routed in full context, where every other net is a regular routed net and
# the router sees corner spacing to it, which a cut of special nets does not.
# A router given a database with wires routes only the nets without wires in
# its first passes, and may rip up others only in later passes, where
# markers remain (runs/v5.rst, section 1); such nets are listed as
# STEP_rN_released.txt for the wire check. The round writes
# STEP_rN_spliced.odb, which the check then judges like a spliced cut.
#
# Run as RUN_SCRIPT of ORFS's run target with CUT_ROUND_STEP (STEP_rN).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set step $::env(CUT_ROUND_STEP)
# Rev B's folder holds rev A's final constraints, not the global route's
set sdc [expr {[info exists ::env(CUT_ROUND_SDC)] ? $::env(CUT_ROUND_SDC) : "5_1_grt.sdc"}]
load_design ${step}_edit.odb $sdc
source flow/eco_wires.tcl
set block [ord::get_db_block]

# Wires before the route, and the nets to route
set before [dict create]
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set digest [lco_eco::wire_digest $net]
  dict set before [$net getName] $digest
  if {$digest eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      error "cut_round: [$net getName] has neither wires nor guides"
    }
    lappend open [$net getName]
  }
}

# A pin that the router finds without an access point stops it (DRT-1231),
# on nets that the round did not touch (signoff help closing names the same
# on this kit). The make rule lists such pins in STEP_rN_access.txt and runs
# the round again, with their nets' wires removed too; those nets count as
# rerouted.
set access $::env(RESULTS_DIR)/${step}_access.txt
if {[file exists $access]} {
  set handle [open $access]
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(.*)/([^/]+)$} $pin - inst_name term_name]} {
      error "cut_round: unreadable pin '$pin' in $access"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "cut_round: no net on pin $pin of $access"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend open [$net getName]
    }
    utl::report "cut_round: pin $pin without access point, wires of [$net getName] removed"
  }
  close $handle
}
utl::report "cut_round: $step, [llength $open] nets without wires"

# The first detailed route's settings, as ORFS gives them
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt \
  -droute_end_iter $::env(CUT_ROUND_ITERATIONS) -verbose 1 {*}$arguments
set markers [drt::detailed_route_num_drvs]

# Nets that had wires and lost or changed them
set moved {}
set unrouted 0
dict for {name digest} $before {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cut_round: net $name is gone"
  }
  set now [lco_eco::wire_digest $net]
  if {$now eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
  if {$digest ne "" && $now ne $digest} {
    lappend moved $name
  }
}
set handle [open $::env(RESULTS_DIR)/${step}_released.txt w]
foreach name $moved {
  puts $handle $name
}
close $handle
utl::report [format "cut_round: %s routed in full context, %d s, %d markers, %d other nets rerouted, %d nets unrouted" \
  $step [expr {[clock seconds] - $start}] $markers [llength $moved] $unrouted]
if {$unrouted} {
  error "cut_round: $unrouted nets without wires after the route"
}
write_db $::env(RESULTS_DIR)/${step}_spliced.odb
