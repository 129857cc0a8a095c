# ----------------------------------------------------------------------------
# macro_clock.tcl  Macro clock pins off the macro tree, onto the register tree
# ----------------------------------------------------------------------------
#
# The tree builder gives macros a tree of their own, balanced apart from the
# registers'. The specification hangs them on the register tree instead:
# before the tree is built each macro's clock pin leaves its net (the net's
# name stays on the macro as a property), and after it each macro gets a
# buffer of the leaf level, driven by the parent net of the nearest ungated
# leaf buffer of that clock.

namespace eval lco_macro_clock {
  variable label lco_clock_net
}

# Clock pins of a macro: clk, or rclk and wclk of the register files
proc lco_macro_clock::clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    error "macro_clock.tcl: [$inst getName] has no clock pin"
  }
  return $pins
}

proc lco_macro_clock::macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macro_clock.tcl: the design holds no macro"
  }
  return $found
}

proc lco_macro_clock::detach {} {
  variable label
  set count 0
  foreach inst [macros] {
    foreach iterm [clock_pins $inst] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        error "macro_clock.tcl: [$inst getName]/$pin is not connected"
      }
      odb::dbStringProperty_create $inst ${label}_$pin [[$iterm getNet] getName]
      $iterm disconnect
      incr count
    }
  }
  utl::report "Macro clocks: $count clock pins detached ahead of the tree"
}

# Driver of a net: an output pin or an input port
proc lco_macro_clock::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# The port that a leaf net comes from through buffers and inverters only,
# or "" if a clock gate or anything else stands between.
proc lco_macro_clock::ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "cell"} {
      return ""
    }
    set cell [$what getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] &&
        ![string match CKINV* $master]} {
      return ""
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc lco_macro_clock::attach {} {
  variable label
  set block [ord::get_db_block]
  # Leaf nets: driven by a buffer, with a flop's clock pin among the loads
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set has_flop 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] &&
          [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
        set has_flop 1
        break
      }
    }
    if {!$has_flop} continue
    lassign [driver $net] kind what
    if {$kind ne "cell"} continue
    set root [ungated_root $net]
    if {$root eq ""} continue
    set box [[$what getInst] getBBox]
    dict lappend leaves $root [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count 0
  foreach inst [macros] {
    set pins [clock_pins $inst]
    set roots {}
    foreach iterm $pins {
      set pin [[$iterm getMTerm] getName]
      set property [odb::dbStringProperty_find $inst ${label}_$pin]
      if {$property eq "NULL"} {
        error "macro_clock.tcl: [$inst getName]/$pin was not detached"
      }
      set root [$property getValue]
      set old_net [$block findNet $root]
      if {$old_net ne "NULL"} {
        lassign [driver $old_net] kind what
        if {$kind eq "port"} {
          set root $what
        }
      }
      lappend roots $root
      odb::dbProperty_destroy $property
    }
    set root [lindex $roots 0]
    if {[llength [lsort -unique $roots]] != 1 || ![dict exists $leaves $root]} {
      error "macro_clock.tcl: no single ungated clock for [$inst getName] ($roots)"
    }

    # Nearest leaf buffer to the first clock pin
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # A buffer of the leaf level at the pins, driven from the leaf's parent,
    # so that the macro's clock arrives with its neighbours' registers' and
    # no leaf net has to reach across the macro.
    lassign [driver $best] kind leaf_output
    set leaf_buffer [$leaf_output getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name "macro_clock_buffer_$count"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "macro_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    utl::report [format "Macro clocks: %-40s %d pins on %s, beside %s (%.1f um)" \
      [$inst getName] [llength $pins] $name [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
    incr count [llength $pins]
  }
  utl::report "Macro clocks: $count clock pins on the register tree"
}
