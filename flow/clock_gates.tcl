# ----------------------------------------------------------------------------
# clock_gates.tcl  Clock gates split by location before the tree
# ----------------------------------------------------------------------------
#
# Synthesis gives each enable one clock gate, and each of the eleven gates
# of the line staging clocks 256 registers spread over up to 460 um of the
# south strip and band. The tree builder then strings their leaf nets 100 to
# 160 um along the strip, which the route lengthened into the block's
# latest sinks (run v3: 133 ps of skew routed, 80 ps of port skew, 63 ps of
# clock pin slew). Each gate is therefore copied so that every copy clocks
# the registers of one span of the strip, at most max_sinks of them, and
# stands at their centre. The copies share the enable, test enable and clock
# of the gate, so every register keeps its function.

namespace eval lco_clock_gates {
  variable max_sinks 24
  variable split     0
  variable created   0
}

proc lco_clock_gates::center_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc lco_clock_gates::place_at {inst iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $inst setPlacementStatus PLACED
}

proc lco_clock_gates::split_gate {gate} {
  variable max_sinks
  variable created
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_sinks || [llength [$net getBTerms]]} {
    return 0
  }

  # Spans of nearly equal count along x
  set loads [lsort -command {apply {{a b} {
    expr {[lco_clock_gates::center_x $a] - [lco_clock_gates::center_x $b]}
  }}} $loads]
  set spans [expr {int(ceil([llength $loads] / double($max_sinks)))}]
  set size [expr {[llength $loads] / double($spans)}]

  for {set span 0} {$span < $spans} {incr span} {
    set first [expr {int(round($span * $size))}]
    set last [expr {int(round(($span + 1) * $size)) - 1}]
    set group [lrange $loads $first $last]
    if {$span == 0} {
      place_at $gate $group
      continue
    }
    set name "[$gate getName]_span$span"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_span$span"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy $group
    incr created
  }
  return 1
}

proc lco_clock_gates::split_all {} {
  variable split
  variable created
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    incr split [split_gate $gate]
  }
  utl::report "clock_gates: $split of [llength $gates] clock gates split, $created copies placed"
}
