# One round of repair at the markers that the ECO's route left, on its
# written database in a session of its own, and the route again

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

# Markers grown by a micron
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  lappend boxes [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
    [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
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
set nets [lsort -unique $nets]

global_route -start_incremental

# The router can settle with shorts left between a net that the ECO routed
# and an old one beside it (R27: 92 on M2, unchanged over its last 40
# iterations). In the first round both nets lose their wires.
if {$round == 1} {
  puts "ECO round 1: $violations routing violations left; [llength $nets] nets lose their wires"
}

# R30's route left 97 markers, most of them next to new hold buffers packed
# among older ones. In the second round the cells within a micron of a
# marker, other than macros, taps and clock buffers, move apart with two
# sites of padding, and their nets are routed globally again. On R30's
# stopped database that left no marker.
if {$round == 2} {
  set near {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMax] >= $mx0 && [$box xMin] <= $mx1 && [$box yMax] >= $my0 && [$box yMin] <= $my1} {
        lappend near $inst
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set cells {}
  foreach inst $near {
    $inst setPlacementStatus PLACED
    lappend cells [get_cells [$inst getName]]
  }
  set_placement_padding -instances $cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  puts "ECO round 2: $violations routing violations left; [llength $near] cells beside them move apart"
}

# In the third round the HB3 and HB4 delay cells within a micron of a marker
# become the next smaller one, whose pins lie elsewhere. R31's partition
# kept 7 shorts on M2 and M3, each beside an HB4 cell's input, and on its
# written database nine HB4 cells became HB3 and the route ended with none.
if {$round == 3} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^HB([34])xp67_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavor]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMax] >= $mx0 && [$box xMin] <= $mx1 && [$box yMax] >= $my0 && [$box yMin] <= $my1} {
        $inst swapMaster [[ord::get_db] findMaster HB[expr {$size - 1}]xp67_ASAP7_75t_$flavor]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
        incr swapped
        break
      }
    }
  }
  puts "ECO round 3: $violations routing violations left; $swapped delay cells beside them swapped for a smaller one"
}

foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

source flow/scripts/eco_route.tcl
