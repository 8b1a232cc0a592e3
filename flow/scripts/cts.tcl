# Clock tree: a BUFx12 tree from the clock port, SRAM clock pins hung on the
# register tree, then the constraints again with the tree built, setup and
# hold repair and legalization.

read_db $::env(RESULTS_DIR)/3_place.odb
source flow/scripts/load.tcl
read_constraints
source $::env(RC_TCL)
source flow/scripts/report.tcl
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at the lower layers' resistance; the
# tree is routed on M4 to M6, and M5 is the layer it mostly takes.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The tree builder would put the SRAMs and hardened blocks on a macro tree of
# their own, clocked far from the registers that they talk to. The SRAMs
# leave the clock net during the build and join the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Hardened partitions leave the tree too. Each is fed straight from the
# clock port by a buffer of its own, because its own tree is about as deep as
# the top's and its registers would otherwise be clocked a whole tree late.
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend block_clocks $iterm
    $iterm disconnect
  }
}

set root_buf $::env(CTS_ROOT_BUF)
clock_tree_synthesis -root_buf $root_buf -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Each SRAM joins the leaf net, below its own clock net, of the nearest tree
# buffer that drives registers, so it is clocked with them. The walk stops at
# clock gates, because a gated leaf would stop the SRAM's clock.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} {
          set driver $inst
        }
        continue
      }
      if {[string match BUF* [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[$master isSequential] && [$iterm isClocked] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

foreach {iterm old_net} $sram_clocks {
  set leaves [leaf_nets $old_net]
  if {[llength $leaves] == 0} {
    error "no register leaf below [$old_net getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach {net driver} $leaves {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "SRAM %s clock on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# delay_chain NET LOADS COUNT NAME: COUNT root buffers in series from NET,
# with LOADS moved behind them; returns the first buffer's input
proc delay_chain {net loads count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  lassign [[lindex $loads 0] getAvgXY] found x y
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_${k}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    if {$k == 0} {
      set first [$buffer findITerm A]
    }
    set net $out
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $first
}

# Partition registers arrive at their clock pin's latency plus the
# partition's own insertion delay, read from its views. The top's registers
# are brought to that figure by buffers ahead of their tree, or the
# partitions' pins by buffers ahead of them, whichever is early.
if {[llength $block_clocks] > 0} {
  set port_net [[$block findBTerm clk] getNet]
  set tree_loads [$port_net getITerms]
  set partition_buffers {}
  foreach iterm $block_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]_clkbuf
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buf] $name]
    # The buffer stands just above the partition's clock pin, so that the
    # long wire from the port lies ahead of it. At the port it left up to
    # 194 ps of slew at the partition pins at TT.
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x [expr {$y + 2000}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend partition_buffers [$buffer findITerm A]
    puts "Partition [$inst getName] clock buffer at $x $y"
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets
  set_propagated_clock [all_clocks]

  set file [open $::env(BLOCK_LATENCY)]
  set insertion [string trim [read $file]]
  close $file
  set step 27.0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival clk slow]
    set pin_sum 0.0
    foreach iterm $block_clocks {
      set pin [get_pins [[$iterm getInst] getName]/clk]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
      set pin_sum [expr {$pin_sum + [sta::time_sta_ui $arrival]}]
    }
    set pin_mean [expr {$pin_sum / [llength $block_clocks]}]
    set target [expr {$pin_mean + $insertion}]
    set offset [expr {$target - $top_mean}]
    puts [format "Clock balance, round %d: top registers %.1f ps, partition pins %.1f ps, partition registers %.1f ps" \
      $round $top_mean $pin_mean $target]
    set count [expr {int(round(abs($offset) / $step))}]
    if {$count == 0} break
    if {$offset > 0} {
      set tree_loads [list [delay_chain $port_net $tree_loads $count top_delay_$round]]
    } else {
      set inputs {}
      foreach iterm $partition_buffers {
        lappend inputs [delay_chain $port_net [list $iterm] $count [[$iterm getInst] getName]_delay_$round]
      }
      set partition_buffers $inputs
    }
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement
  repair_clock_nets
}

set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/4_1_tree.odb
estimate_parasitics -placement
report_stage 4_cts_tree

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
# Setup is repaired in func, because shift runs at a tenth of the clock;
# hold is repaired with the test controls free, so shift paths get it too
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
utl::redirectStringBegin
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period
set log [utl::redirectStringEnd]
set file [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $file $log
close $file

write_db $::env(RESULTS_DIR)/4_cts.odb
