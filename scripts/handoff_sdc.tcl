# Stand-alone SDC of one level, mode and corner: the project's SDC as the
# timer holds it on the routed database, each port delay a plain number
# against the register clock pin that the sign-off helper chooses as the
# mean clock arrival in a session of that corner alone, as sign-off's own
# sessions are. Loaded with several corners, the helper picks the register
# nearest the mean at all of them, which sign-off does not: one SDC for the
# slow and fast corners read R36's partition 4.1 to 4.9 ps off in setup.

set final [file rootname $::env(FINAL_ODB)]
set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_SDC)

read_db $final.odb
# load.tcl reads one corner's Liberty in a view session; the SDC itself
# must not see a view session, which leaves out the driving cells
set ::env(VIEW_CORNER) $::env(HANDOFF_SDC_CORNER)
source flow/scripts/load.tcl
unset ::env(VIEW_CORNER)
source scripts/handoff_gates.tcl
foreach corner $corners {
  read_spef -corner $corner $final.spef
}

# The gates' SE pins set to don't care go into the written SDC, so that
# sta and openroad time the registers behind them as sign-off does. They
# differ from the 1 that test_mode drives onto them (STA-1521), as intended.
set gates_open [expr {$mode in $::env(HANDOFF_OPEN_GATE_MODES)}]
suppress_message STA 1521
if {$gates_open} {
  puts "[open_clock_gates] clock gates opened"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set held [check_clock_gates $gates_open]

# Reference pins and mean register clock arrival of each clock, for the
# header
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set means {}
  foreach corner $corners {
    lappend means [format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner]
  }
  lappend notes "# $clock: port delays count from $pin; mean register clock arrival [join $means {, }]"
}

write_sdc -no_timestamp -digits 4 $out.raw
set file [open $out.raw]
set text [read $file]
close $file
file delete $out.raw

# Nothing of the helper may be left
if {[regexp -line {^\s*source\s} $text]} {
  error "written SDC sources a file"
}
foreach word {sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "written SDC still holds '$word'"
  }
}
if {![regexp {set_input_delay[^\n]*-reference_pin} $text]} {
  error "written SDC has no port delay against a reference pin"
}

set file [open $out w]
puts $file "# $::env(DESIGN_NAME), $mode mode, $::env(HANDOFF_SDC_CORNER) corner: the project's constraints as the timer"
puts $file "# read them on the routed database, in ps and fF, for sta or openroad with the hand-off netlist"
puts $file "# and this corner's Liberty and SPEF. The port delays' reference register is the one nearest the"
puts $file "# mean clock arrival at this corner, so each corner has its own file."
puts $file "# Clocks are propagated."
if {$gates_open} {
  puts $file "# test_mode holds the SE pins of the $held clock gates at 1 here, and OpenSTA passes no rising"
  puts $file "# edge through such a gate: set_logic_dc on those pins keeps the gates open to the timer."
}
foreach note $notes {
  puts $file $note
}
puts -nonewline $file $text
close $file
puts "SDC $mode: [llength [regexp -all -inline -line {^set_(input|output)_delay} $text]] port delays, [llength $notes] reference pins, written to $out"
