# ECO on the routed database: electrical, setup and hold repair on the
# extracted parasitics, with only new and resized cells moving, then
# incremental routing, fill and extraction

read_db $::env(RESULTS_DIR)/6_final.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl
set_dont_use $::env(DONT_USE)
set results $::env(RESULTS_DIR)
file delete -force $results/7_eco_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets follow the extracted tree
read_constraints
set_propagated_clock [all_clocks]

# A hold buffer on a path that misses setup comes out while the hold slack
# through it stays at the ECO's hold margin once its fast delay is gone, one
# buffer at a time, the worst setup first. Hold repair at the tree put two
# on the stem of R24's out_ready cone while setup still had 20 ps to spare;
# after routing they cost 46 ps of a path that missed by 8.4 ps, with
# 21.8 ps of hold slack behind them. This runs on the extracted parasitics
# and ahead of incremental global routing, which starts from the edited
# netlist: with it running, the repairs' parasitic update stopped on the
# routes of nets that had just changed (GRT-0703).
proc fast_delay {inst} {
  set delay 0
  foreach edge {rise fall} {
    set in [get_property [get_pins $inst/A] arrival_min_$edge]
    set out [get_property [get_pins $inst/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}
# Setup is read in the functional mode, hold with the test controls free, as
# the repairs below do.
set removed_buffers 0
set removal_nets {}
while {1} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set failing [dict create]
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      dict set failing $name $setup
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set worst ""
  set worst_setup $::env(ECO_SETUP_MARGIN)
  dict for {name setup} $failing {
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$setup < $worst_setup && $hold - [fast_delay $name] >= $::env(ECO_HOLD_MARGIN)} {
      set worst $name
      set worst_setup $setup
    }
  }
  if {$worst eq ""} {
    break
  }
  set inst [$block findInst $worst]
  set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
  set hold [get_property [get_pins $worst/Y] slack_min]
  remove_buffers $worst
  if {[$block findInst $worst] ne "NULL"} {
    error "hold buffer $worst was not removed"
  }
  # The net that is left reaches the buffer's loads and is routed again;
  # names are looked up at the end, since later repairs may merge nets too
  lappend removal_nets {*}$nets
  incr removed_buffers
  puts [format "ECO: hold buffer %s removed (setup %.1f ps, hold %.1f ps)" $worst $worst_setup $hold]
}
puts "ECO: $removed_buffers hold buffers removed"

# Clock leaves: each buffer-driven clock net with registers, by the root or
# clock gate above it
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "port" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match BUF* $master]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    dict lappend leaves [clock_root $net] [list $net $driver]
  }
}

# Port registers of the core buses whose clock arrives more than
# PORT_SKEW_TARGET from their mean at the slow corner go to another leaf
# below the same root whose arrival puts them inside it, within 50 um or
# else 100 um, with at most four registers added to a leaf. R25's sign-off found
# 14 of 345 port registers up to 67.4 ps from the mean against its 50 ps
# bar, the interleaver's skid and output control registers on four leaves
# about 75 ps later than the rest. The moves are chosen here, on the
# extracted parasitics, and made once incremental routing has started.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set port_moves {}
if {[llength $::env(PORT_SKEW_PORTS)] > 0} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set port_registers [dict create]
  foreach pattern $::env(PORT_SKEW_PORTS) {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set side endpoint
      } else {
        set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
      }
      foreach path $paths {
        set pin [get_property $path $side]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        if {[string match SDF* [get_property $cell ref_name]]} {
          dict set port_registers [get_full_name $cell] 0
        }
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  # Arrivals are read once every path is in hand: a timing update while
  # paths were still being read stopped the timer (an assertion in its
  # path properties)
  dict for {name zero} $port_registers {
    dict set port_registers $name [pin_arrival $name/CLK]
  }
  set count [dict size $port_registers]
  if {$count == 0} {
    error "no port registers found for PORT_SKEW_PORTS"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / $count}]
  puts [format "Port skew: %d port registers, mean clock arrival %.1f ps" $count $mean]
  set added [dict create]
  dict for {name arrival} $port_registers {
    if {abs($arrival - $mean) <= $::env(PORT_SKEW_TARGET)} {
      continue
    }
    set inst [find_inst $name]
    set net [[$inst findITerm CLK] getNet]
    set own_driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set own_driver [$iterm getInst]
      }
    }
    set root [clock_root $net]
    if {$own_driver eq "" || ![string match BUF* [[$own_driver getMaster] getName]] || ![dict exists $leaves $root]} {
      puts [format "Port skew: %s (%+.1f ps) has no leaf to move to" $name [expr {$arrival - $mean}]]
      continue
    }
    set wire [expr {$arrival - [pin_arrival [$own_driver getName]/Y]}]
    # Of the leaves that bring it inside, the one that moves its clock least,
    # since every picosecond of the move is taken from the hold or setup of
    # its own paths (R27's first choice, the nearest, moved the 13 late
    # registers by about 70 ps and left the route with 92 markers)
    # A leaf up to 100 um away is taken only when none lies within 50 um
    # (R30: a lane register of the core scan chains at +55.2 ps had none)
    set best ""
    foreach reach {50.0 100.0} {
      set best_shift 1e9
      foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_net leaf_driver
        set estimate [expr {[pin_arrival [$leaf_driver getName]/Y] + $wire}]
        set d [distance $inst $leaf_driver]
        set used [expr {[dict exists $added [$leaf_net getName]] ? [dict get $added [$leaf_net getName]] : 0}]
        set shift [expr {abs($estimate - $arrival)}]
        if {$leaf_net ne $net && abs($estimate - $mean) < $::env(PORT_SKEW_TARGET) && $d <= $reach && $used < 4 \
          && $shift < $best_shift} {
          set best $leaf
          set best_shift $shift
          set best_distance $d
          set best_estimate $estimate
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "Port skew: %s (%+.1f ps) has no leaf within 100 um" $name [expr {$arrival - $mean}]]
      continue
    }
    set leaf_net [lindex $best 0]
    dict incr added [$leaf_net getName]
    lappend port_moves [list $inst $leaf_net]
    puts [format "Port skew: %s (%+.1f ps) moves from %s to %s, %.1f um away (%+.1f ps estimated)" \
      $name [expr {$arrival - $mean}] [$net getName] [$leaf_net getName] $best_distance [expr {$best_estimate - $mean}]]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# A register left far from its leaf buffer by the repairs after the tree
# moves to the nearest leaf below the same clock gate or root, when that
# leaf is less than half as far. Its own leaf stays as it is.
set moved_nets {}
set file [open $results/clock_slew_pins.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line pin slew
  set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set own_driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set own_driver [$other getInst]
    }
  }
  if {$own_driver eq "" || ![string match BUF* [[$own_driver getMaster] getName]]} {
    continue
  }
  set own [distance $inst $own_driver]
  set best ""
  set best_distance $own
  set root [clock_root $net]
  if {![dict exists $leaves $root]} {
    continue
  }
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_net leaf_driver
    set d [distance $inst $leaf_driver]
    if {$leaf_net ne $net && $d < $best_distance} {
      set best $leaf_net
      set best_distance $d
    }
  }
  if {$best ne "" && $best_distance < $own / 2.0} {
    $iterm disconnect
    $iterm connect $best
    lappend moved_nets $net $best
    puts [format "Clock slew: %s (%.1f ps) moves from %s, %.1f um away, to %s, %.1f um away" \
      [$inst getName] $slew [$net getName] $own [$best getName] $best_distance]
  }
}
close $file

# The port registers' moves chosen above
foreach move $port_moves {
  lassign $move inst leaf_net
  set iterm [$inst findITerm CLK]
  lappend moved_nets [$iterm getNet] $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
}
puts "Port skew: [llength $port_moves] registers moved"

# Output ports that a register drives straight get a buffer. The chain
# stitch leaves the APB chain's scan output so.
set port_buffer [[ord::get_db] findMaster [lindex $::env(ABC_DRIVER) 0]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lappend moved_nets $net
  puts "ECO: port [$bterm getName] gets buffer $name"
}

# Drivers of clock pins over the slew target at the typical corner go up
# two sizes in their family
set sizes {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
set file [open $results/clock_slew_drivers.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name slew
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regexp {^([A-Za-z]+x[0-9a-zA-Z]+)_(.*)$} $master -> size suffix
  set bigger ""
  foreach family $sizes {
    set index [lsearch -exact $family $size]
    if {$index >= 0} {
      set bigger [lindex $family [expr {min($index + 2, [llength $family] - 1)}]]
    }
  }
  if {$bigger eq "" || $bigger eq $size} {
    puts "Clock slew: $name ($master, $slew ps) has no larger size"
    continue
  }
  replace_cell $name ${bigger}_$suffix
  puts "Clock slew: $name $master -> ${bigger}_$suffix ($slew ps)"
}
close $file

# Port budgets count from the mean clock arrival, which the constraints
# take when they are read: read them again on the extracted and upsized
# tree. Read before the parasitics, the top's budgets sat 12.6 ps early
# against sign-off's and out_ready missed setup by 12.4 ps there.
read_constraints
set_propagated_clock [all_clocks]

repair_design

set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
unset_case_analysis [get_ports {scan_en test_mode}]
# Hold repair here may use the HB2, HB3 and HB4 delay cells, which the
# platform's don't-use list bars with every *xp* cell. With buffers alone
# R31's partition ECO strung chains of BUFx2 cells into rows already full
# of long M2 wires and its route settled at 119 markers; on the same final
# database with the delay cells freed, 450 cells were new or resized
# (against 466) and the first route left 7 markers.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# New cells and resized ones move; the rest stay where they were routed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}

# New and resized cells keep a site clear of their neighbours. Abutted, they
# left routed flops' SI pins with no access point (DRT-1231) in the first
# partition ECO, which rerouting those nets did not cure.
set padded {}
foreach inst $touched {
  lappend padded [get_cells [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $touched] new or resized cells"

# Nets whose pins changed or moved lose their wires and are routed again
foreach name [lsort -unique $removal_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend moved_nets $net
  }
}
foreach net [lsort -unique $moved_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

source flow/scripts/eco_route.tcl
