# ----------------------------------------------------------------------------
# scan.tcl  Scan flops and chains of l3_lco
# ----------------------------------------------------------------------------
#
# scan_swap     replaces every plain flop of the netlist by the scan flop of
#               the same drive and flavour, before the outline is sized. The
#               flops of synchronizers and reset synchronizers (named
#               *sync_stage*) stay plain and off the chains. Each new flop
#               takes scan_en on SE and, until the chains are stitched, its
#               own QN on SI.
# scan_stitch   orders the scan flops of each clock domain by location and
#               cuts the core domain's path into SCAN_CORE_CHAINS chains of
#               nearly equal length; the ring domain has one chain. A chain
#               runs from scan_in[i] through SI and QN of each flop, and ends
#               on a buffer or an inverter at scan_out[i], whichever makes the
#               chain's end-to-end polarity non-inverting (ASAP7's scan flops
#               have only QN). The order goes to scan_chains.json.
#
# The chains are the specification's: 16 in core_clk on scan_in[0:15] and
# scan_out[0:15], one in ring_clk on scan_in[16] and scan_out[16].

namespace eval lco_scan {
  variable core_chains 16
  variable ring_chain  16
  # Synchronizer flops stay off the chains. Synthesis may name a second stage
  # after the sync_cell's output (u_request_sync.q), so every flop under a
  # sync_cell instance (u_*_sync) is matched as well as the stage names.
  variable exclude     {*sync_stage* *_sync.*}
  # Serpentine band height of the location order (um)
  variable band        12.0
}

proc lco_scan::excluded {name} {
  variable exclude
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Plain flop master to scan master: same drive, same flavour.
proc lco_scan::scan_master {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    return NULL
  }
  set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan eq "NULL"} {
    error "scan.tcl: no scan twin of $name"
  }
  return $scan
}

proc lco_scan::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# ============================================================================
# Swap
# ============================================================================

proc lco_scan::scan_swap {} {
  variable exclude
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept {}
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[excluded $name]} {
      lappend kept $name
      continue
    }
    set scan [scan_master $master]
    if {$scan eq "NULL"} {
      # Clock gates are sequential cells too; their SE is in the RTL.
      if {![string match ICG* [$master getName]]} {
        lappend other "$name ([$master getName])"
      }
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_en
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "${name}_scan_qn"]
      [$new findITerm QN] connect $qn
    }
    [$new findITerm SI] connect $qn
    if {$status ne "NONE"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $other]} {
    error "scan.tcl: [llength $other] flops have no scan twin: [lrange $other 0 9]"
  }
  if {!$swapped} {
    error "scan.tcl: the netlist holds no flop to swap"
  }
  utl::report "Scan: $swapped flops swapped, [llength $kept] synchronizer flops kept off the chains"
}

# ============================================================================
# Stitch
# ============================================================================

# Clock root port of a flop: through clock gates, up to a port.
proc lco_scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$cell findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc lco_scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands of rows from south to north, west to east in even
# bands and east to west in odd ones.
proc lco_scan::location_order {insts} {
  variable band
  set band_dbu [ord::microns_to_dbu $band]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

proc lco_scan::output_cell {inverting} {
  set name [expr {$inverting ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan.tcl: no master $name"
  }
  return $master
}

# A tie cell's net that has lost its last load goes, with the tie cell.
proc lco_scan::remove_tie {net index} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 1} {
    return
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads]} {
    return
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan.tcl: scan_out\[$index\] was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# One chain: scan_in[index] -> SI ... QN -> output cell -> scan_out[index]
proc lco_scan::stitch_chain {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The port was tied low in the RTL, by a tie cell or a buffer behind one.
  # The tie goes; a buffer stays as the chain's output cell.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan.tcl: no connected port scan_out\[$index\]"
  }
  set out_net [$bterm getNet]
  set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$out_net getITerms]] != 1 || [llength [$out_net getBTerms]] != 1} {
    error "scan.tcl: scan_out\[$index\] is not on a net of its own with one driver"
  }
  set driver [[lindex $drivers 0] getInst]
  set inverting [expr {[llength $flops] % 2}]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    remove_tie $tie_net $index
    $driver swapMaster [output_cell $inverting]
    [$driver findITerm A] connect $previous
  } else {
    remove_tie $out_net $index
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $bterm connect $out_net
    set driver [odb::dbInst_create $block [output_cell $inverting] "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
  }
  set last [lindex $flops end]
  $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $driver setPlacementStatus PLACED
  return [dict create index $index length [llength $flops] \
              output [expr {$inverting ? "inverter" : "buffer"}] \
              flops [lmap inst $flops {$inst getName}]]
}

proc lco_scan::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc lco_scan::scan_stitch {chain_file} {
  variable core_chains
  variable ring_chain
  variable exclude
  set block [ord::get_db_block]
  set core {}
  set ring {}
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[excluded [$inst getName]]} {
      error "scan.tcl: synchronizer flop [$inst getName] is a scan flop"
    }
    switch -- [clock_root $inst] {
      core_clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default  { lappend foreign [$inst getName] }
    }
  }
  if {[llength $foreign]} {
    error "scan.tcl: [llength $foreign] scan flops reach neither clock port: [lrange $foreign 0 9]"
  }
  if {[llength $core] < $core_chains || ![llength $ring]} {
    error "scan.tcl: too few scan flops ([llength $core] core, [llength $ring] ring)"
  }

  set chains {}
  set ordered [location_order $core]
  set total [llength $ordered]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [stitch_chain $chain [lrange $ordered $first $last]]
  }
  lappend chains [stitch_chain $ring_chain [location_order $ring]]

  set file [open $chain_file w]
  puts $file "{\n  \"generator\": \"flow/scan.tcl\",\n  \"chains\": \["
  set entries {}
  foreach chain $chains {
    set clock [expr {[dict get $chain index] == $ring_chain ? "ring_clk" : "core_clk"}]
    set flops [join [lmap name [dict get $chain flops] {json_string $name}] ",\n        "]
    lappend entries [format "    {\"index\": %d, \"clock\": \"%s\", \"length\": %d, \"output\": \"%s\",\n      \"flops\": \[\n        %s\]}" \
      [dict get $chain index] $clock [dict get $chain length] [dict get $chain output] $flops]
    utl::report [format "Scan: chain %2d on %s, %5d flops, %s at scan_out" \
      [dict get $chain index] $clock [dict get $chain length] [dict get $chain output]]
  }
  puts $file [join $entries ",\n"]
  puts $file "  \]\n}"
  close $file
}
