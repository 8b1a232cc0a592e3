# Floorplan and scan targets of a placed or routed level
#
# Run in openroad with CHECK_ODB set to a placed or routed database and the
# level's flow settings in the environment (make check-floorplan, make
# check-routed). With CHECK_ROUTED=1 every signal net must also have wires.
# Every miss is printed, and the script exits non-zero on any of them.

# wire_points WIRE: routing level, x and y of each point of a routed wire,
# vias by their bottom layer
proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set level 0
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend points $level $x $y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
      lappend points $level $x $y
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend points [[[$decoder getTechVia] getBottomLayer] getRoutingLevel] $x $y
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend points [[[$decoder getVia] getBottomLayer] getRoutingLevel] $x $y
    }
  }
  return $points
}

set level $::env(DESIGN_NAME)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization
# Fillers and decaps of a routed database are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$level eq "pcdm_matcher"} {
  set target $::env(CORE_UTILIZATION)
  if {abs($utilization - $target) > 3.0} {
    miss [format "utilization %.1f%% is not within 3 points of %s%%" $utilization $target]
  } else {
    pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
  }
}

# Aspect
if {$level eq "pcdm_matcher"} {
  set aspect [expr {$die_height / $die_width}]
  if {$aspect < 1.35 || $aspect > 1.65} {
    miss [format "outline %.2f x %.2f um is not about 1:1.5 portrait (%.2f)" $die_width $die_height $aspect]
  } else {
    pass [format "outline %.2f x %.2f um, 1:%.2f" $die_width $die_height $aspect]
  }
} else {
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < 2.1 || $aspect > 2.5} {
    miss [format "outline %.2f x %.2f um is not about 2.3:1 (%.2f)" $die_width $die_height $aspect]
  } else {
    pass [format "outline %.2f x %.2f um, %.2f:1" $die_width $die_height $aspect]
  }
}

# Pin sides
# Each port group names the edge it must be on and, as fractions of that
# edge, the stretch it must stay in.
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend edges north [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend edges south [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
    } elseif {[$box xMin] == [$die xMin]} {
      lappend edges west [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend edges east [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
    } else {
      lappend edges inside 0.0
    }
  }
  return $edges
}

if {$level eq "pcdm_matcher"} {
  set groups {
    {q_*}              north 0.0 0.5
    {cb_* clk}         north 0.3 0.7
    {ob_* st_*}        north 0.5 1.0
    {rst_n scan_* test_mode} north 0.0 1.0
  }
} else {
  set keepout_fraction [expr {1.0 - $::env(KEEPOUT_SIZE) / $die_height}]
  set groups [list \
    {in_*} west 0.0 1.0 \
    {out_*} east 0.0 $keepout_fraction \
    {apb_* pclk presetn} north 0.0 0.5 \
    {clk rst_n scan_* test_mode} north 0.0 1.0]
}
set placed_pins {}
foreach {patterns edge low high} $groups {
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed_pins} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lappend placed_pins $name
    incr count
    set shapes [pin_edge $bterm]
    if {[llength $shapes] == 0} {
      miss "port $name has no pin shape"
      incr wrong
      continue
    }
    foreach {side where} $shapes {
      if {$side ne $edge || $where < $low || $where > $high} {
        miss [format "port %s is on the %s edge at %.2f, expected %s %.2f to %.2f" $name $side $where $edge $low $high]
        incr wrong
      }
    }
  }
  if {$count == 0} {
    miss "no port matches $patterns"
  } elseif {$wrong == 0} {
    pass "$count ports $patterns on the $edge edge"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    miss "port [$bterm getName] belongs to no pin group"
  }
}

# Macros
# Queue SRAM in the north-west corner facing east (MY), output buffer banks
# in the north-east corner facing west (R0). At the top, the partitions stand
# in a row on the south edge and the store banks in the west third.
proc macro_check {inst orient x_low x_high y_low y_high} {
  global core
  set box [$inst getBBox]
  set name [$inst getName]
  set where [format "%.1f %.1f" [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]]]
  if {[$inst getOrient] ne $orient} {
    miss "$name is [$inst getOrient], expected $orient"
    return
  }
  if {![$inst isFixed]} {
    miss "$name is not fixed"
    return
  }
  set fx [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx]}]
  set fy [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy]}]
  if {$fx < $x_low || $fx > $x_high || $fy < $y_low || $fy > $y_high} {
    miss [format "%s centre at %.2f, %.2f of the core, expected x %.2f to %.2f and y %.2f to %.2f" \
      $name $fx $fy $x_low $x_high $y_low $y_high]
    return
  }
  pass "$name $orient at $where um"
}

set rams {}
set partitions {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend rams $inst }
    *256x64* { miss "[$inst getName] is a withdrawn 256x64 macro" }
    pcdm_matcher { lappend partitions $inst }
  }
}

# SLVT share
# Fillers, decaps and taps are not counted.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
if {$slvt_share > 32.0} {
  miss [format "SLVT share %.1f%% of %d cells is above 32%%" $slvt_share $logic_cells]
} else {
  pass [format "SLVT share %.1f%% of %d cells" $slvt_share $logic_cells]
}
if {$level eq "pcdm_matcher"} {
  if {[llength $rams] != 3} {
    miss "expected 3 SRAMs, found [llength $rams]"
  }
  foreach inst $rams {
    if {[string match *queue* [$inst getName]]} {
      macro_check $inst MY 0.0 0.3 0.6 1.0
    } else {
      macro_check $inst R0 0.7 1.0 0.5 1.0
    }
  }
} else {
  if {[llength $rams] != 2} {
    miss "expected 2 SRAMs at the top, found [llength $rams]"
  }
  foreach inst $rams {
    macro_check $inst [$inst getOrient] 0.0 0.34 0.5 1.0
  }
  if {[llength $partitions] != 4} {
    miss "expected 4 partitions, found [llength $partitions]"
  }
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
      miss "[$inst getName] does not stand on the core's south edge"
    }
    if {[$inst getOrient] ne "R0"} {
      miss "[$inst getName] is [$inst getOrient], expected R0"
    }
    lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] - west_end west_name
    lassign [lindex $boxes $i] east_start - east_name
    set channel [um [expr {$east_start - $west_end}]]
    if {$channel <= 0.0 || $channel > 12.0} {
      miss [format "channel between %s and %s is %.2f um, expected above 0 and at most 12" $west_name $east_name $channel]
    } else {
      pass [format "channel %s to %s %.2f um" $west_name $east_name $channel]
    }
  }
}

# Keep-out
# A placement blockage and M1 to M5 obstructions cover the 25 x 25 um corner,
# and no cell or wire below M6 enters it.
if {$level eq "pcdm_top"} {
  set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
  set kx [expr {[$die xMax] - $size}]
  set ky [expr {[$die yMax] - $size}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx && [$box yMin] <= $ky && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no placement blockage covers the keep-out"
  } else {
    pass "placement blockage over the keep-out"
  }
  foreach layer {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $kx && [$box yMin] <= $ky && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "no $layer routing blockage covers the keep-out"
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx && [$box yMax] > $ky} {
      miss "[$inst getName] lies in the keep-out"
      incr inside
    }
  }
  # Vias count by their bottom layer, so V5 counts as M5. Special wires of
  # the grid count too.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach {layer x y} [wire_points $wire] {
        if {$x > $kx && $y > $ky && $layer >= 1 && $layer <= 5} {
          miss "net [$net getName] has wire or via on M$layer in the keep-out"
          incr inside
          break
        }
      }
    }
    set shapes {}
    foreach swire [$net getSWires] {
      lappend shapes {*}[$swire getWires]
    }
    foreach shape $shapes {
      if {[$shape xMax] <= $kx || [$shape yMax] <= $ky} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getRoutingLevel]
      } else {
        set layer [[$shape getTechLayer] getRoutingLevel]
      }
      if {$layer >= 1 && $layer <= 5} {
        miss "net [$net getName] has wire or via on M$layer in the keep-out"
        incr inside
        break
      }
    }
  }
  if {$inside == 0} {
    pass "no cell or low wire in the keep-out"
  }
}

# Routing layers
# The flow's top layer must be the specification's, and no signal wire may lie above it.
set limit [expr {$level eq "pcdm_matcher" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $limit} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $limit"
} else {
  pass "signal routing up to $limit"
}
set limit_level [[$tech findLayer $limit] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach {layer x y} [wire_points $wire] {
    if {$layer > $limit_level} {
      miss "net [$net getName] is routed above $limit"
      break
    }
  }
}

# Routed nets
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        miss "net [$net getName] has no wire"
      }
    } else {
      incr routed
    }
  }
  if {$unrouted > 0} {
    miss "$unrouted signal nets have no wire"
  } else {
    pass "$routed signal nets routed"
  }
}

# Scan
# Every flop is a scan flop, and the chains from scan_in to scan_out pass
# every flop of the level exactly once.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    miss "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  }
}
set chain_count 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] - index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set ended 0
  set last ""
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    foreach out [$net getBTerms] {
      if {[$out getName] eq "scan_out\[$index\]"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }

    # The next scan input wins over buffers. Buffers are searched breadth
    # first, because a repaired net can fan out through several of them
    # before it reaches the next scan input or the port.
    set next "NULL"
    set frontier [list $net]
    set seen {}
    while {$next eq "NULL" && [llength $frontier] > 0} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach out [$current getBTerms] {
        if {[$out getName] eq "scan_out\[$index\]"} {
          set ended 1
        }
      }
      if {$ended} {
        break
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [dict exists $flops [$inst getName]]} {
          dict incr flops [$inst getName]
          incr length
          set last [$inst getName]
          set next [[$inst findITerm QN] getNet]
          break
        } elseif {$master eq "pcdm_matcher" && [string match "scan_in*" $pin]} {
          set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
          set last [$inst getName]
          break
        } elseif {[regexp {^(BUF|INV|HB)} $master] && ![$iterm isOutputSignal]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend frontier $out
          }
        }
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    miss "chain $index does not reach scan_out\[$index\]"
  } elseif {[regexp {sync[^.]*\.stage1} $last]} {
    miss "chain $index ends on a synchronizer's first stage ($last)"
  } else {
    pass "chain $index: $length flops of this level"
  }
  incr chained $length
}
set expected [expr {$level eq "pcdm_matcher" ? 8 : 9}]
if {$chain_count != $expected} {
  miss "$chain_count scan chains, expected $expected"
}
dict for {name count} $flops {
  if {$count != 1} {
    miss "$name is on $count chains"
  }
}
if {$chained == [dict size $flops]} {
  pass "[dict size $flops] scan flops, each on one chain"
}

puts "check_floorplan $level: $misses misses"
if {$misses > 0} {
  exit 1
}
