# Detailed route of the ECO and of each marker round after it

# The router can stop on a pin with no access point (DRT-1231) on a net that
# the ECO did not touch, when a new neighbour blocks the old access. That
# net loses its wires too and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  } message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 5 || [llength $pins] == 0} {
    write_db $results/7_eco_failed.odb
    error "detailed route failed: $message (database in 7_eco_failed.odb)"
  }
  foreach {match pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance $name"
    }
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    puts "ECO: rerouting [$net getName], whose pin $pin had no access point"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Markers left go to a round of repair in a new session (eco_round.tcl).
# Within one session R32's partition kept its 7 markers at the same places
# through three rounds of repair, while the same repair on the written
# database routed clean.
set file [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations > 0} {
  write_db $results/7_eco_route.odb
  puts "ECO: detailed route left $violations violations (database in 7_eco_route.odb)"
} else {
  file delete -force $results/7_eco_route.odb
  source flow/scripts/eco_finish.tcl
}
