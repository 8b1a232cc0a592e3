# A timing round on the routed and extracted ECO database, in a session of
# its own: where setup in func at the slow corner misses on the ECO's own
# extraction, cells on the failing paths change size or threshold only, so
# that no net is split and the routed wires stay as they are, then the
# touched nets are routed again. R36's top ECO read +25.7 ps on its estimated
# parasitics and -37.8 ps once routed and extracted: its slew repair had put
# a BUFx2 at the head of an 84 um wire of the codebook bus to u_matcher3,
# whose delay the estimate did not foresee.

set results $::env(RESULTS_DIR)
read_db $results/7_eco.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl
set_dont_use $::env(DONT_USE)
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc func_setup_wns {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set wns [sta::worst_slack -max -scene slow]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $wns
}

set wns [func_setup_wns]
if {$wns >= 0} {
  puts [format "ECO timing: setup %+.1f ps in func at the slow corner, nothing to repair" $wns]
  # The script is run, not sourced: return outside a procedure is an error
  exit 0
}
puts [format "ECO timing: setup %+.1f ps in func at the slow corner, repair by sizing" $wns]

# Fill goes first: once locked it stays, and leaves new cells no room
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_case_analysis [get_ports {scan_en test_mode}]

# Faster cells take hold from the paths through them, so hold is repaired
# to the ECO's margin again, with the test controls free and the delay
# cells as in the ECO. On R36's top the 11 threshold changes took func hold
# at the fast corner from +9.6 ps to +0.9 ps.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A change of threshold alone keeps the cell's footprint and pins, so it
# stays in place; new cells and new sizes are legalized, and their nets
# lose their wires
proc stem {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}
set touched {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $master} {
    continue
  }
  if {[dict exists $before $name] && [stem [dict get $before $name]] eq [stem $master]} {
    incr swapped
    continue
  }
  $inst setPlacementStatus PLACED
  lappend touched $inst
}
if {[llength $touched] > 0} {
  set padded {}
  foreach inst $touched {
    lappend padded [get_cells [$inst getName]]
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
}
puts "ECO timing: $swapped cells changed threshold only"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO timing: [llength $touched] new or resized cells"

foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# A changed cell's nets lose their wires at the end of incremental global
# routing, a change of threshold too, so the route runs in every case
global_route -end_incremental

source flow/scripts/eco_route.tcl
