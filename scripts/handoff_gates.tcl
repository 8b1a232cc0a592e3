# Clock gates held open by the mode. OpenSTA passes no rising edge through
# a clock gate whose SE pin is held at 1, so in a mode that holds test_mode
# high every register behind a gate would get no clock, and the mean clock
# arrival that the port budgets count from would be taken over the few
# registers outside the gates. A session for such a mode sets the gates' SE
# pins to don't care before the SDC is read, which leaves the gates open.

proc clock_gate_enables {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*" *] -filter "lib_pin_name==SE"]
}

proc open_clock_gates {} {
  set pins [clock_gate_enables]
  if {[llength $pins] > 0} {
    set_logic_dc $pins
  }
  return [llength $pins]
}

# The value that the SDC holds on each gate's SE, read at the pin's driver
# because the pin itself may be set to don't care. Fails when the gates were
# opened in a mode that does not hold them at 1, or left closed in one that
# does.
proc check_clock_gates {opened} {
  set held 0
  set pins [clock_gate_enables]
  foreach pin $pins {
    set value X
    foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
      set value [sta::pin_sim_logic_value $driver]
    }
    if {$value eq "1"} {
      incr held
    }
  }
  if {$opened && $held != [llength $pins]} {
    error "clock gates were opened, but the SDC holds [expr {[llength $pins] - $held}] of [llength $pins] SE pins below 1"
  }
  if {!$opened && $held > 0} {
    error "the SDC holds $held clock gates' SE at 1, which stops the clock in OpenSTA: open the gates in this mode"
  }
  return $held
}
