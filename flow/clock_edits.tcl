# ----------------------------------------------------------------------------
# clock_edits.tcl  Skew ECO edits: clock delay buffers out and in
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl. lco_clock::apply_plan reads a plan of
# flow/clock_plan.py and edits the tree in the loaded block:
#   remove NAME             a single-load delay buffer of the tree goes, and
#                           its load moves to the net that drove it
#   insert NAME MASTER N    a buffer of MASTER goes beside clock cell NAME and
#                           drives only its clock input (a cell named twice
#                           gets a chain)
# It returns the new buffers, placed on top of the cells they feed, for the
# caller's legalization.

namespace eval lco_clock {}

proc lco_clock::apply_plan {block plan_file} {
  set handle [open $plan_file]
  set plan [split [string trim [read $handle]] "\n"]
  close $handle
  set removals {}
  set insertions {}
  # Words split at white space, not as Tcl lists: names keep their escaped
  # brackets (gen_hold\[0\]), as the database stores them.
  foreach line $plan {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      remove  { lappend removals [lindex $words 1] }
      insert  { lappend insertions [lrange $words 1 2] }
      ""      {}
      default { error "clock_edits: unknown edit '$line'" }
    }
  }

  # Each removed buffer's load moves to the net that drove it. Each must be
  # one of the tree's single-load delay buffers, as the plan chose them.
  foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "clock_edits: $name is not a buffer of the design"
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
      error "clock_edits: $name drives [llength $loads] pins, one expected"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  utl::report "clock_edits: [llength $removals] delay buffers removed"

  set count 0
  set added {}
  foreach entry $insertions {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock_edits: no clock cell $name"
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    incr count
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "clock_edits: no master $master"
    }
    set new [odb::dbInst_create $block $cell clock_skew_buffer_$count]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_skew_net_$count]
    $net setSigType CLOCK
    set load [$inst findITerm $pin]
    set feed [$load getNet]
    $load disconnect
    $load connect $net
    [$new findITerm A] connect $feed
    [$new findITerm Y] connect $net
    lappend added $new
  }
  utl::report "clock_edits: $count delay buffers inserted"
  return $added
}
