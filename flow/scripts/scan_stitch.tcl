# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that drives nothing any more, with the tie cell on it
proc drop_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_unused $old
  }
  $iterm connect $net
}

proc flop_output {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The input pin of the buffer that drives an output port, if any. The port
# buffers start as the kit's smallest buffer, HB3xp67, and the placer's
# repair may put more buffers ahead of them.
proc port_buffer_input {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  return [[$driver getInst] findITerm A]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The cell pin that drives a net, looking through buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc west_to_east {insts} {
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
}

# North to south in bands of eight rows, alternating direction
proc walk {insts} {
  set band [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains by clock: the core clock has one for each scan port but the last,
# and the APB clock at the top has the last port to itself
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcdm_matcher"} {
    lappend partitions $inst
  }
}
set partitions [west_to_east $partitions]

set chain_ports {}
for {set i 0} {$i < $chains} {incr i} {
  dict set chain_ports clk $i $i
}
if {[llength [get_clocks -quiet pclk]]} {
  dict set chain_ports pclk 0 $chains
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set used [dict create]
dict for {clock indexes} $chain_ports {
  # A synchronizer's first stage (stage1 in the wrapper) must feed nothing but
  # its second stage, so the second stage always follows it in the chain.
  set flops {}
  set partners [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $used $name]} {
      continue
    }
    dict set used $name $clock
    if {[string match *stage2* $name]} {
      continue
    }
    if {[string match *stage1* $name]} {
      set partner [$block findInst [string map {stage1 stage2} $name]]
      if {$partner eq "NULL"} {
        error "synchronizer $name has no second stage"
      }
      dict set partners $inst $partner
    }
    lappend flops $inst
  }

  # Where the partitions are chained, each chain starts at its head
  # register (scan_head in the RTL), which drives the first partition's
  # chain: it moves beside its scan input port, and takes the port at its
  # scan input as at its data input. Entered straight at the westmost
  # partition, R34's port met the partition's first scan flop through 170 ps
  # of wire and missed the half-cycle budget of its func mode by 51.8 ps.
  set heads [dict create]
  if {[llength $partitions] > 0 && $clock eq "clk"} {
    dict for {chain port_index} $indexes {
      set head ""
      foreach inst $flops {
        if {[string match "scan_head\\\[$port_index\\\]*" [string map {\\ {}} [$inst getName]]]} {
          set head $inst
        }
      }
      if {$head eq ""} {
        error "scan chain $port_index has no head register scan_head\[$port_index\]"
      }
      dict set heads $port_index $head
      set flops [lsearch -all -inline -not -exact $flops $head]
    }
  }

  # One chain a vertical stripe of equal count, west to east
  set flops [west_to_east $flops]
  set per [expr {int(ceil([llength $flops] / double([dict size $indexes])))}]
  set stripe 0
  dict for {chain port_index} $indexes {
    set elements {}
    foreach inst [walk [lrange $flops [expr {$stripe * $per}] [expr {($stripe + 1) * $per - 1}]]] {
      lappend elements $inst
      if {[dict exists $partners $inst]} {
        lappend elements [dict get $partners $inst]
      }
    }
    incr stripe

    # The chain ends at the scan output port's buffer where it has one, so the
    # port keeps it. Where the buffer takes a partition's scan output, the
    # partitions stay chained as in the RTL and the top's flops follow them.
    set bterm [$block findBTerm "scan_out\[$port_index\]"]
    set end_pin [port_buffer_input $bterm]
    set message "Scan chain $port_index ($clock)"
    set names {}
    set net ""
    if {$end_pin ne ""} {
      set feed [$end_pin getNet]
      set source [expr {$feed eq "NULL" ? "" : [net_source $feed]}]
      if {$source ne "" && [[[$source getInst] getMaster] getName] eq "pcdm_matcher"} {
        $end_pin disconnect
        set net $feed
        # The head register goes beside its port, and the buffers that the
        # placer's repair put between the port's own buffer and the register,
        # toward the partitions, go
        set head [dict get $heads $port_index]
        set d_pin [$head findITerm D]
        set in_net [$d_pin getNet]
        if {$in_net eq "NULL"} {
          error "[$head getName] has no data input"
        }
        set removed {}
        while {[llength [$in_net getBTerms]] == 0} {
          set driver [net_driver $in_net]
          if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
          }
          set loads 0
          foreach iterm [$in_net getITerms] {
            if {![$iterm isOutputSignal]} {
              incr loads
            }
          }
          set buffer_in [[[$driver getInst] findITerm A] getNet]
          if {$loads != 1 || $buffer_in eq "NULL" || [llength [$buffer_in getBTerms]] > 0} {
            break
          }
          lappend removed [$driver getInst]
          set in_net $buffer_in
        }
        if {[llength $removed] > 0} {
          $d_pin disconnect
          foreach buffer $removed {
            set out [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
              odb::dbNet_destroy $out
            }
          }
          $d_pin connect $in_net
        }
        join_input [$head findITerm SI] $in_net
        set bterm_in [$block findBTerm "scan_in\[$port_index\]"]
        set box [$bterm_in getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$head getMaster] getWidth])}]
        set y [expr {[$core yMax] - 2 * [[$head getMaster] getHeight]}]
        $head setLocation $x $y
        $head setPlacementStatus PLACED
        lappend names [$head getName]
        append message " ([llength $removed] buffers removed)"
        append message ": head flop, [llength $partitions] partitions, then"
        foreach partition $partitions {
          lappend names "[$partition getName]/scan_in\[$chain\]"
        }
      }
    }
    if {$net eq ""} {
      set net [port_net "scan_in\[$port_index\]"]
      if {[dict exists $heads $port_index]} {
        set elements [linsert $elements 0 [dict get $heads $port_index]]
      }
    }

    set length 0
    foreach inst $elements {
      join_input [$inst findITerm SI] $net
      set net [flop_output $inst "scan_chain${port_index}_$length"]
      incr length
    }
    lappend names {*}[lmap inst $elements {$inst getName}]
    append message " $length flops"

    if {$end_pin ne ""} {
      join_input $end_pin $net
    } else {
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        drop_unused $old
      }
      $bterm connect $net
    }
    puts $message
    puts $report "$message: [join $names { }]"
  }
}
close $report

# Every scan flop must be on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
