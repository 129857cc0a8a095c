# ----------------------------------------------------------------------------
# revb_cost.tcl  Cells near the south pins that rev B moves
# ----------------------------------------------------------------------------

foreach name {FLOW_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL revb_cost: no database in $name"
    exit 1
  }
}
set eco_dir [file dirname [info script]]
source $eco_dir/revb_common.tcl
set flow [file join $eco_dir .. flow]

# ============================================================================
# Pin positions of both revisions
# ============================================================================

proc read_pins {path} {
  set pins [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^place_pin -pin_name \{(.*)\} -layer (\S+) -location "(\S+) (\S+)"} $line -> name layer x y]
        && [string is double -strict $y]} {
      dict set pins $name [list $layer $x $y]
    }
  }
  close $handle
  return $pins
}

set before [read_pins $flow/pins_reva.tcl]
set after  [read_pins $flow/pins_revb.tcl]
if {[dict size $before] != [dict size $after] || ![dict size $before]} {
  puts "FAIL revb_cost: the pin files disagree ([dict size $before] and [dict size $after] pins)"
  exit 1
}

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# ============================================================================
# Cells between each moved pin and its registers
# ============================================================================

proc kind_of {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  }
  if {[regexp {^BUF|^INV|^HB} [[$inst getMaster] getName]]} {
    return repeater
  }
  return logic
}

# ============================================================================
# Count by bus
# ============================================================================

set groups [dict create]
set moved 0
dict for {name place} $before {
  if {$place eq [dict get $after $name]} continue
  incr moved
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "FAIL revb_cost: no port $name"
    exit 1
  }
  lassign $place - old_x old_y
  lassign [dict get $after $name] - new_x new_y
  set bus [regsub {\[[0-9]+\]$} $name {}]
  set group [expr {[string match *_data $bus] ? "lane" : "narrow"}]
  set key "$group [regsub {^south_} $bus {}]"
  dict update groups $key entry {
    dict incr entry pins
    dict lappend entry shift [expr {$new_x - $old_x}]
    lassign [revb::chain_of [$bterm getNet] [$bterm getIoType]] cells registers
    foreach inst $cells {
      dict incr entry [kind_of $inst]
      if {[revb::distance $inst $old_x $old_y] <= $revb::reach_um} { dict incr entry cells_near_old }
      if {[revb::distance $inst $new_x $new_y] <= $revb::reach_um} { dict incr entry cells_near_new }
    }
    foreach inst $registers {
      dict incr entry registers
      set far [revb::distance $inst $new_x $new_y]
      if {[revb::distance $inst $old_x $old_y] <= $revb::reach_um} { dict incr entry registers_near_old }
      if {$far <= $revb::reach_um} {
        dict incr entry registers_near_new
      } else {
        dict incr entry registers_beyond
        dict lappend entry beyond_chain [llength $cells]
      }
      dict lappend entry new_distance $far
    }
    if {![llength $registers]} { dict incr entry unregistered }
  }
}

# ============================================================================
# Report
# ============================================================================

set columns {pins registers registers_near_old registers_near_new registers_beyond hold port_buffer repeater logic cells_near_old cells_near_new unregistered}
puts [format "revb_cost: %d pins move, reach %.0f um" $moved $revb::reach_um]
puts [format "%-22s %8s %6s %5s %5s %5s %5s %6s %5s %5s %5s %5s %5s %5s" group shift pins regs near_a near_b beyond hold portbuf repeat logic c_a c_b unreg]
set totals [dict create]
foreach key [lsort [dict keys $groups]] {
  set entry [dict get $groups $key]
  set shift [lindex [lsort -real [lmap value [dict get $entry shift] {expr {abs($value)}}]] end]
  set row [list $key [format %.2f $shift]]
  foreach column $columns {
    set value [expr {[dict exists $entry $column] ? [dict get $entry $column] : 0}]
    lappend row $value
    dict incr totals $column $value
  }
  puts [format "%-22s %8s %6d %5d %5d %5d %5d %5d %6d %5d %5d %5d %5d %5d" {*}$row]
  if {[dict exists $entry new_distance]} {
    set sorted [lsort -real [dict get $entry new_distance]]
    puts [format "    registers to their new pin: %.1f to %.1f um" [lindex $sorted 0] [lindex $sorted end]]
  }
}
set row [list total ""]
foreach column $columns {
  lappend row [dict get $totals $column]
}
puts [format "%-22s %8s %6d %5d %5d %5d %5d %5d %6d %5d %5d %5d %5d %5d" {*}$row]
foreach column $columns {
  puts [format "revb_cost_%s %d" $column [dict get $totals $column]]
}
