# Timing stage of the in-use ECO, on its routed and extracted database in a
# session of its own. Where setup in func at the slow corner is below the
# ECO's margin, the cells that the ECO made or rewired on the failing paths
# take the faster threshold of the same footprint, so that no wire changes
# and no other cell of 1.0 is touched. The sent flags' paths, which start at
# the partitions' ready flops, took two more levels in the ECO.

set results $::env(RESULTS_DIR)
read_db $results/7_eco.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Setup margin: the ECO's own, or the start database's setup plus 1 ps where
# that is larger, since the configuration's goal is the start's figure
# (start_goals, written from sign-off's slack check on the start)
set margin $::env(ECO_INUSE_SETUP_MARGIN)
set file [open $::env(ECO_INUSE_START_GOALS)]
set goals [read $file]
close $file
if {![regexp {figure = "setup_slack_ns"\s*\nmin = ([0-9.eE+-]+)} $goals -> start_setup]} {
  error "no setup_slack_ns goal in $::env(ECO_INUSE_START_GOALS)"
}
set margin [expr {max($margin, $start_setup * 1000.0 + 1.0)}]
puts [format "ECO timing: setup margin %.1f ps (start's setup %+.1f ps)" $margin [expr {$start_setup * 1000.0}]]

# A net named as an instance takes the suffix _out: Verilog keeps one name
# space for both, and the ECO named the compare gates' outputs after the
# gates, which left 30 nets unannotated in the netlist that sign-off reads
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_inuse_* $name] && [$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_out]} {
      error "net $name could not be renamed"
    }
    incr renamed
  }
}
puts "ECO timing: $renamed nets renamed"

set touched [dict create]
set file [open $results/eco_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched [string map {\\ {}} $name] 1
}
close $file

proc func_setup {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set wns [sta::worst_slack -max -scene slow]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $wns
}

puts [format "ECO timing: setup %+.1f ps in func at the slow corner, hold %+.1f ps at the fast corner" \
  [func_setup] [sta::worst_slack -min -scene fast]]

# Drivers of the nets into the ECO's cells, taken only once the ECO's own
# cells are all at the low threshold
set drivers [dict create]
dict for {name one} $touched {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}

set swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  if {$pass == 4} {
    set touched [dict merge $touched $drivers]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {[dict exists $touched $name] && [string match *_ASAP7_75t_R [get_property $cell ref_name]]
          && [string first {[} $name] < 0} {
        lappend names $name
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    if {$pass < 4} {
      set pass 3
      continue
    }
    break
  }
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name [string range $master 0 end-1]L
    incr swapped
  }
  puts [format "ECO timing pass %d: %d cells to the low threshold, setup %+.1f ps" $pass [llength $names] [func_setup]]
}

# Setup on 1.0's paths that the ECO reached: a path below the margin that
# passes through an ECO cell, or starts at a register that drives one (the
# ECO's loads slow it, as on u_core_regs.started, whose QN the compare
# logic reads), or has less slack than any path of the start, gets 1.0
# gates of the regular threshold on it moved to the low one of the same
# footprint, four a pass, those on the most such paths first. Registers
# keep their threshold, which hold repair relies on.
set reached_swapped 0
set reached_ends [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set counts [dict create]
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set reached [dict exists $drivers $start]
    # Below the start's worst setup, the ECO changed the path, since every
    # path of the start had at least that: the router's repair took 1.0
    # wires beside the ECO's up and laid them again (R47:
    # u_codebook_store.cb_data[42] into u_matcher3, whose first net gained
    # 2.6 fF, +34.9 to +23.4 ps, with no ECO cell on it)
    # An endpoint once found so stays reached, up to the margin
    set end [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] < $start_setup * 1000.0 || [dict exists $reached_ends $end]} {
      set reached 1
    }
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {[dict exists $touched $name]} {
        set reached 1
      }
      set master [get_property $cell ref_name]
      if {[string match *_ASAP7_75t_R $master] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
        lappend names $name
      }
    }
    if {!$reached} continue
    dict set reached_ends $end 1
    incr failing
    foreach name [lsort -unique $names] {
      dict incr counts $name
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[dict size $counts] == 0} {
    break
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set names {}
  foreach {name count} [lrange $ranked 0 7] {
    lappend names $name
  }
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name [string range $master 0 end-1]L
    incr reached_swapped
  }
  puts [format "ECO timing reached pass %d: %d paths below the margin, %d gates to the low threshold (%s), setup %+.1f ps" \
    $pass $failing [llength $names] [join $names " "] [func_setup]]
}
puts "ECO timing: $reached_swapped gates of 1.0 on paths that the ECO reached to the low threshold"

# Hold. The ECO's new flops load the clock leaves that they hang on, so
# those leaves clock their other flops a little later, and a path captured
# there from another leaf loses hold (R44: u_codebook_store.load_partition[1]
# SI, from +10.9 ps in 1.0 to +7.9 ps, on clknet_leaf_168_clk_regs with five
# new flops). Each endpoint below the floor (the start's worst hold plus
# the margin) that the ECO reached (captured on a leaf that it loaded, on
# a path through one of its cells, or below the start's worst hold) has its
# launching flop take the regular threshold of the same footprint, which
# delays the launch at every corner; the swap stands only if that endpoint's
# hold rises and setup at the slow corner in func through the flop keeps the
# margin. No wire changes.
if {![regexp {figure = "hold_slack_ns"\s*\nmin = ([0-9.eE+-]+)} $goals -> start_hold]} {
  error "no hold_slack_ns goal in $::env(ECO_INUSE_START_GOALS)"
}
set floor [expr {$start_hold * 1000.0 + $::env(ECO_INUSE_HOLD_MARGIN)}]
puts [format "ECO timing: hold floor %.2f ps (start's hold %+.2f ps)" $floor [expr {$start_hold * 1000.0}]]
set leaves [dict create]
dict for {name one} $touched {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaves [$net getName] 1
    }
  }
}
puts "ECO timing: clock leaves that the ECO loaded: [lsort [dict keys $leaves]]"

proc clock_net {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $pin]]
}

proc endpoint_hold {pin} {
  set path [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1 -endpoint_path_count 1]
  return [get_property $path slack]
}

set hold_swapped 0
set tried [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $floor] {
    set end [get_property $path endpoint]
    set reached [dict exists $leaves [clock_net [get_cells -of_objects $end]]]
    # Below the start's worst hold, the ECO changed the path (as for setup)
    if {[get_property $path slack] < $start_hold * 1000.0} {
      set reached 1
    }
    foreach point [get_property $path points] {
      if {[dict exists $touched [get_full_name [get_cells -of_objects [get_property $point pin]]]]} {
        set reached 1
      }
    }
    set start [get_cells -of_objects [get_property $path startpoint]]
    set name [get_full_name $start]
    if {$reached && ![dict exists $tried $name] && [string match *_ASAP7_75t_L [get_property $start ref_name]]
        && [clock_net $start] ne ""} {
      lappend candidates [list $name [get_full_name $end] [get_property $path slack]]
    }
  }
  if {[llength $candidates] == 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    break
  }
  foreach candidate $candidates {
    lassign $candidate name end before
    dict set tried $name 1
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name [string range $master 0 end-1]R
    set after [endpoint_hold [get_pins $end]]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup_path [find_timing_paths -path_delay max -scenes slow -through $output -group_path_count 1]
    set through [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
    if {$after > $before && $through >= $margin} {
      incr hold_swapped
      puts [format "ECO timing: %s to the regular threshold, hold at %s %+.2f to %+.2f ps, setup through it %+.1f ps" \
        $name $end $before $after $through]
    } else {
      replace_cell $name $master
      puts [format "ECO timing: %s kept, hold at %s %+.2f to %+.2f ps, setup through it %+.1f ps" \
        $name $end $before $after $through]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}
puts "ECO timing: $hold_swapped launching flops to the regular threshold for hold"

set setup [func_setup]
set hold [sta::worst_slack -min -scene fast]
puts [format "ECO timing: %d cells swapped; setup %+.1f ps in func at the slow corner, hold %+.1f ps at the fast corner" \
  $swapped $setup $hold]

# Same footprints and pins, so the wires stand; the database, netlist and
# parasitics are written again
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_stage 7_eco_timing
