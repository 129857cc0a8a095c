# ----------------------------------------------------------------------------
# revb_splice.tcl  Wires of the touched nets into the step's database
# ----------------------------------------------------------------------------

# The routed DEF is read as a second chip of the same database, so that each
# touched net's wire can be appended to its net, vias included.
set step $::env(REVB_STEP)

read_db $::env(RESULTS_DIR)/${step}_edit.odb
set db [ord::get_db]
set block [ord::get_db_block]
set routed [odb::dbChip_create $db [$db getTech] route]
read_def -chip route $::env(RESULTS_DIR)/${step}_route_out.def
set route_block [$routed getBlock]

set handle [open $::env(RESULTS_DIR)/${step}_touched.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle

# Fixed nets that the router had to release keep no wire of their own
set released {}
if {[file exists $::env(RESULTS_DIR)/${step}_released.txt]} {
  set handle [open $::env(RESULTS_DIR)/${step}_released.txt]
  set released [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "revb_splice.tcl: released net $name is missing or has no wire"
  }
  odb::dbWire_destroy [$net getWire]
}
set names [concat $names $released]

set spliced 0
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  set source [$route_block findNet $name]
  if {$net eq "NULL" || $source eq "NULL"} {
    error "revb_splice.tcl: net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    error "revb_splice.tcl: net $name kept a wire"
  }
  if {[$source getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[$wire length] != [[$source getWire] length]} {
    error "revb_splice.tcl: the wire of $name did not copy whole"
  }
  incr spliced
}
utl::report "$step: $spliced wires spliced, [llength $released] of them of released nets, [llength $unrouted] touched nets unrouted"
if {[llength $unrouted]} {
  puts "unrouted: [lrange $unrouted 0 19]"
  error "revb_splice.tcl: [llength $unrouted] touched nets have no wire"
}

odb::dbChip_destroy $routed
write_db $::env(RESULTS_DIR)/${step}.odb
