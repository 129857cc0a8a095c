# ----------------------------------------------------------------------------
# clock_diff.tcl  Clock cells and flop clock drivers of two databases
# ----------------------------------------------------------------------------
# openroad -no_splash -exit scripts/clock_diff.tcl, with CLOCK_DIFF_BEFORE and
# CLOCK_DIFF_AFTER (databases) and, for a test case, FLOW_DAMAGE (a script run
# on the second database once loaded).

set clock_ports {core_clk ring_clk}

proc stop {message} {
  puts "clock_diff: FAIL $message"
  exit 1
}

foreach name {CLOCK_DIFF_BEFORE CLOCK_DIFF_AFTER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "no database in $name"
  }
}

# ============================================================================
# Clock network of one database
# ============================================================================

# Walks each clock port's nets through every cell that is not a sink. A sink
# is a flop's or a macro's clock pin. Clock gates are cells of the tree.
# Returns lines of two kinds, each sorted:
#   cell NAME MASTER X Y ORIENT DRIVER   for every cell of the tree
#   sink NAME PIN DRIVER                 for every flop and macro clock pin
proc clock_lines {block ports} {
  set lines {}
  set seen [dict create]
  set reached [dict create]
  set front {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "no clock port $port"
    }
    lappend front [list [$bterm getNet] "port:$port"]
  }
  set cells 0
  set sinks 0
  set unreached 0
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net driver
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set gate [string match ICG* [$master getName]]
        if {[$master isBlock] || ([$master isSequential] && !$gate)} {
          lappend lines [list sink [$inst getName] $pin $driver]
          dict set reached [$inst getName] 1
          incr sinks
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lassign [$inst getLocation] x y
        lappend lines [list cell [$inst getName] [$master getName] $x $y [$inst getOrient] $driver]
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [$inst getName]]
          }
        }
      }
    }
    set front $next
  }

  # Flops that the walk did not reach are listed with their clock pin's driver
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    if {[dict exists $reached [$inst getName]]} continue
    lappend lines [list sink [$inst getName] CLK "unreached:[driver_of $clock]"]
    incr unreached
  }
  puts [format "clock_diff: %d clock cells, %d sink pins, %d flops off the clock network" \
    $cells $sinks $unreached]
  return [lsort $lines]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  return none
}

# ============================================================================
# Both databases
# ============================================================================

set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(CLOCK_DIFF_BEFORE)
set before [clock_lines [[$before_db getChip] getBlock] $clock_ports]

read_db $::env(CLOCK_DIFF_AFTER)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "clock_diff: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}
set after [clock_lines [ord::get_db_block] $clock_ports]

if {![llength $before]} {
  stop "no clock network in $::env(CLOCK_DIFF_BEFORE)"
}

# ============================================================================
# Difference
# ============================================================================

set only_before {}
set only_after {}
set index_before [dict create]
foreach line $before {
  dict set index_before $line 1
}
set index_after [dict create]
foreach line $after {
  dict set index_after $line 1
  if {![dict exists $index_before $line]} {
    lappend only_after $line
  }
}
foreach line $before {
  if {![dict exists $index_after $line]} {
    lappend only_before $line
  }
}

puts [format "clock_diff: %d lines before, %d after, %d only before, %d only after" \
  [llength $before] [llength $after] [llength $only_before] [llength $only_after]]
foreach line [lrange $only_before 0 19] {
  puts "< $line"
}
foreach line [lrange $only_after 0 19] {
  puts "> $line"
}
if {[llength $only_before] || [llength $only_after]} {
  puts "clock_diff: FAIL"
  exit 1
}
puts "clock_diff: PASS, clock cells and flop clock drivers unchanged"
