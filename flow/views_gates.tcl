# ----------------------------------------------------------------------------
# views_gates.tcl  Clock gates left open where a test enable is held
# ----------------------------------------------------------------------------

# Pins that a port reaches through buffers and inverters, with the value
# that a constant at the port gives each
proc reached {port value} {
  set found {}
  set fronts [list [list [get_nets [get_full_name $port]] $value]]
  while {[llength $fronts]} {
    lassign [lindex $fronts 0] net value
    set fronts [lrange $fronts 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
        continue
      }
      set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
        set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        lappend fronts [list [get_nets -of_objects $output] $next]
      } else {
        lappend found [list $pin $value]
      }
    }
  }
  return $found
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift every register behind a clock gate would go untimed. A port
# that the SDC holds at 1 and that reaches clock gates is held at its other
# loads instead, which leaves the gates open to the clock.
proc open_clock_gates {sdc_file} {
  set sdc [open $sdc_file]
  set held [regexp -all -inline -line {^set_case_analysis 1 \[get_ports \{(\S+)\}\]$} [read $sdc]]
  close $sdc

  foreach {line name} $held {
    set port [get_ports $name]
    set gates 0
    set loads {0 {} 1 {}}
    foreach load [reached $port 1] {
      lassign $load pin value
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr gates
      } else {
        dict lappend loads $value $pin
      }
    }
    if {!$gates} {
      continue
    }

    unset_case_analysis $port
    foreach value {0 1} {
      if {[llength [dict get $loads $value]]} {
        set_case_analysis $value [dict get $loads $value]
      }
    }
    puts "views: $name held at [llength [dict get $loads 1]] loads at 1 and [llength [dict get $loads 0]] at 0, $gates clock gates left open"
  }
}
