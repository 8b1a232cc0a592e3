# Rounds 2 and 3 of repair at the markers that the in-use ECO's route left,
# on its written database in a session of its own. Only the ECO's own cells
# move, so that every placed cell of 1.0 stays where it was, which the 1.0
# ECO's second round does not keep. Round 2 frees the marked nets and moves
# the new cells beside the markers apart, and round 3 frees every net with a
# pin within 3 um of a marker.

set results $::env(RESULTS_DIR)
read_db $results/7_eco_route.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)

set file [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set report [read $file]
close $file
set violations [regexp -all {violation type:} $report]

# Markers, grown by a micron and by the round's reach
set reach [expr {$round == 3 ? 3.0 : 1.0}]
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
    [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
}

proc near_marker {box boxes} {
  foreach marker $boxes {
    lassign $marker mx0 my0 mx1 my1
    if {[$box xMax] >= $mx0 && [$box xMin] <= $mx1 && [$box yMax] >= $my0 && [$box yMin] <= $my1} {
      return 1
    }
  }
  return 0
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Marked nets
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}

global_route -start_incremental

# New cells beside the markers move apart, old ones stay
set moved {}
if {$round >= 2} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_inuse_* $name] && ![string match eco_answer_* $name] && ![string match *launched_codebook* $name]} {
      continue
    }
    if {[near_marker [$inst getBBox] $boxes]} {
      $inst setPlacementStatus PLACED
      lappend moved $inst
      lappend cells [get_cells $name]
    }
  }
  if {[llength $cells] > 0} {
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $moved {
    lappend nets {*}[signal_nets $inst]
  }
}

# Round 3 frees every net with a pin beside a marker
if {$round == 3} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![near_marker [$inst getBBox] $boxes]} {
      continue
    }
    lappend nets {*}[signal_nets $inst]
  }
}

set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO round $round: $violations routing violations left; [llength $moved] new cells move apart, [llength $nets] nets lose their wires"
global_route -end_incremental

source flow/scripts/eco_route.tcl
