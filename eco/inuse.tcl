# Functional ECO on the routed top of release 1.0: the in-use check of a
# codebook whose only block is on its way to a partition, and the further
# fixes that ECO_EDITS names (release 1.2: eco/answer.tcl). Every object is
# found by name. The registers come from the difference between the 1.0 and
# the patched synthesis (eco/inuse_difference.py), and the start layout may
# be either of the layouts that a 1.0 rebuild gives.

set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
read_db $start
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl
set_dont_use $::env(DONT_USE)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $start].spef
}
# Port budgets follow the extracted tree (as in the 1.0 ECO)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

# Start layout
set start_def [file rootname $start].def
set def_sum [lindex [exec sha256sum $start_def] 0]
puts "ECO start: $start, [llength [$block getInsts]] instances, [llength [$block getNets]] nets, DEF sha256 $def_sum"
report_stage inuse_start

# Names as the database keeps them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc register_of {name} {
  return [lindex [split $name \$] 0]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Edits, with every net whose pins change
set new_cells {}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no output net"
  }
  return $net
}

# A recoded register's QN net takes a name of the ECO's own. Left with 1.0's
# generated name, the net could share its name with another register's in
# the patched synthesis, and equivalence would pair the two registers by it.
proc rename_output {inst prefix} {
  set register [register_of [string map {\\ {}} [$inst getName]]]
  set new_name ${prefix}[string trim [regsub -all {[^A-Za-z0-9]+} $register _] _]_qn
  if {![[output_net $inst] rename $new_name]} {
    error "the output net of $register could not take the name $new_name"
  }
}

# inverter NAME, NET: a new inverter on NET and its output net
proc inverter {name net} {
  set inst [new_cell INVx1_ASAP7_75t_R $name]
  attach $inst A $net
  set out [new_net ${name}_out]
  attach $inst Y $out
  return $out
}

# Difference of the patched synthesis
# Lines that the in-use fix does not claim are left to the further edits of
# ECO_EDITS, and any left after them fail the ECO
set file [open $::env(ECO_DIFFERENCE)]
set added {}
set recoded {}
set unclaimed {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name
  if {$kind eq "added" && [regexp {^u_core_regs\.launched_codebook(|_before|_earlier)\[[0-3]\]\$} $name]} {
    lappend added $name
  } elseif {$kind eq "recoded" && [regexp {^u_distributor\.g_lane\[[01]\]\.u_lane\.sent\[0\]\[[0-9]+\]\$} $name]} {
    lappend recoded $name
  } else {
    lappend unclaimed $line
  }
}
close $file
if {[llength $added] != 12 || [llength $recoded] != 32} {
  error "expected 12 added and 32 recoded registers, found [llength $added] and [llength $recoded]"
}

remove_fillers
global_route -start_incremental

# Launched codebooks
# Each register keeps the RTL's value, with an inverter ahead of it, since
# every flop of the kit gives only QN.
set stages {{} _before _earlier}
set started_flags {started started_before started_earlier}
set launched [dict create]
foreach name $added {
  regexp {launched_codebook(|_before|_earlier)\[([0-3])\]} $name -> suffix bit
  dict set launched [lsearch -exact $stages $suffix] $bit $name
}
set flops {}
for {set stage 0} {$stage < 3} {incr stage} {
  for {set bit 0} {$bit < 4} {incr bit} {
    if {$stage == 0} {
      set source [find_inst "u_core_regs.next_codebook\[$bit\]\$_SDFF_PN0_"]
    } else {
      set source [lindex $flops end-3]
    }
    set d [inverter eco_inuse_launch${stage}_$bit [output_net $source]]
    set flop [new_cell SDFHx1_ASAP7_75t_R [dict get $launched $stage $bit]]
    attach $flop D $d
    attach $flop QN [new_net eco_inuse_launched${stage}_$bit]
    lappend flops $flop
  }
}

# A block started up to three cycles ago whose codebook is the one that a
# header or store write addresses refuses it, as the in-use set would
set hits {header {} entry {}}
for {set stage 0} {$stage < 3} {incr stage} {
  set flag [find_inst "u_core_regs.[lindex $started_flags $stage]\$_SDFF_PN0_"]
  set started [inverter eco_inuse_started$stage [output_net $flag]]
  foreach {check low} {header 0 entry 4} {
    set match [new_cell AND5x1_ASAP7_75t_R eco_inuse_${check}_hit$stage]
    for {set bit 0} {$bit < 4} {incr bit} {
      set address [find_inst "u_core_regs.address\[[expr {$low + $bit}]\]\$_SDFFE_PN0P_"]
      set same [new_cell XNOR2x1_ASAP7_75t_R eco_inuse_${check}_same${stage}_$bit]
      attach $same A [output_net [lindex $flops [expr {4 * $stage + $bit}]]]
      attach $same B [output_net $address]
      set net [new_net eco_inuse_${check}_same${stage}_$bit]
      attach $same Y $net
      attach $match [lindex {A B C D} $bit] $net
    }
    attach $match E $started
    set net [new_net eco_inuse_${check}_hit$stage]
    attach $match Y $net
    dict lappend hits $check $net
  }
}
foreach check {header entry} {
  set register [find_inst "u_core_regs.${check}_refused\$_DFF_P_"]
  set d_pin [$register findITerm D]
  set before [$d_pin getNet]
  set refused [new_cell OR4x1_ASAP7_75t_R eco_inuse_${check}_refused]
  attach $refused A $before
  foreach pin {B C D} net [dict get $hits $check] {
    attach $refused $pin $net
  }
  set net [new_net eco_inuse_${check}_refused_now]
  attach $refused Y $net
  attach $register D $net
}
puts "ECO: [llength $new_cells] cells for the launched codebooks"

# Lane sent flags
# sent[0] now takes the value that it took from the lane's output registers
# a cycle earlier, from those registers' inputs. Its fan-in cone reads the
# registers' next values through an inverter on each D net, for their QN;
# cells of the cone that also feed other logic are cloned, the rest rewired.
# A shared inverter on a register's QN is not cloned: its loads in the cone
# take the register's D net, which saves two inverters on the sent flags'
# paths, the slowest of the ECO.
set lane_cells [llength $new_cells]
set rewired_cells {}
foreach lane {0 1} {
  set prefix "u_distributor.g_lane\[$lane\].u_lane."
  set ends {}
  foreach name $recoded {
    if {[string first $prefix $name] == 0} {
      lappend ends [find_inst $name]
    }
  }

  # Cone back to registers
  set cone [dict create]
  set leaves [dict create]
  set pending {}
  foreach flop $ends {
    lappend pending [[$flop findITerm D] getNet]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver ne "" && [is_flop [$driver getInst]]} {
      dict set leaves [$net getName] [$driver getInst]
      continue
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      error "the sent cone of lane $lane reaches [$net getName], which a port or nothing drives"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      error "the sent cone of lane $lane reaches the block [$inst getName]"
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }

  # Leaves: the lane's output registers, read at their next value, and the
  # core reset
  set expected [lmap register {q_valid[0] q_valid[1] out_start out_codebook[0] out_codebook[1] out_codebook[2] \
    out_codebook[3]} {string cat $prefix $register}]
  set next [dict create]
  set found {}
  dict for {net_name inst} $leaves {
    set register [register_of [string map {\\ {}} [$inst getName]]]
    if {$register eq "u_core_reset_sync.stage2"} {
      continue
    }
    if {[lsearch -exact $expected $register] < 0} {
      error "the sent cone of lane $lane reads $register, which the fix does not move"
    }
    lappend found $register
    dict set next $net_name [list [[$inst findITerm D] getNet] eco_inuse_lane${lane}_[regsub -all {[^A-Za-z0-9]+} \
      [string range $register [string length $prefix] end] _]_next]
  }
  if {[lsort $found] ne [lsort $expected]} {
    error "the sent cone of lane $lane reads [lsort $found], expected [lsort $expected]"
  }

  # Cells that read a moved register, and cells whose every load is in the cone
  set affected [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      if {[dict exists $affected $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        set driver [driver_of $net]
        if {[dict exists $next [$net getName]] || ($driver ne "" && [dict exists $affected [[$driver getInst] getName]])} {
          dict set affected $name $inst
          set changed 1
          break
        }
      }
    }
  }
  set end_names [lmap flop $ends {$flop getName}]
  set own [dict create]
  dict for {name inst} $cone {
    dict set own $name $inst
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $own {
      set net [[$inst getFirstOutput] getNet]
      set inside [expr {[llength [$net getBTerms]] == 0}]
      foreach load [loads_of $net] {
        set load_name [[$load getInst] getName]
        if {!([dict exists $own $load_name] || ([lsearch -exact $end_names $load_name] >= 0 && [$load getMTerm] ne "NULL"
              && [[$load getMTerm] getName] eq "D"))} {
          set inside 0
        }
      }
      if {!$inside} {
        dict unset own $name
        set changed 1
      }
    }
  }

  # Shared inverters on a register's QN give way to its D net
  set bypassed [dict create]
  dict for {name inst} $affected {
    if {[dict exists $own $name] || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {[dict exists $next [$input getName]]} {
      dict set bypassed $name [lindex [dict get $next [$input getName]] 0]
    }
  }

  # Clones of the other shared cells, then the inputs of clones and
  # rewired cells
  set clones [dict create]
  dict for {name inst} $affected {
    if {![dict exists $own $name] && ![dict exists $bypassed $name]} {
      set clone [new_cell [[$inst getMaster] getName] "eco_inuse_lane${lane}[string map {\\ {} [ _ ] _ . _} $name]"]
      set out [new_net "[$clone getName]_out"]
      attach $clone [[[$inst getFirstOutput] getMTerm] getName] $out
      lassign [$inst getLocation] x y
      $clone setLocation $x $y
      dict set clones $name [list $clone $out]
    }
  }
  # A register's inverted next value is made once, where a cell needs it
  set ::leaf_inverters [dict create]
  proc new_input {net next clones bypassed} {
    if {[dict exists $next [$net getName]]} {
      if {![dict exists $::leaf_inverters [$net getName]]} {
        lassign [dict get $next [$net getName]] d name
        dict set ::leaf_inverters [$net getName] [inverter $name $d]
      }
      return [dict get $::leaf_inverters [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $bypassed [[$driver getInst] getName]]} {
      return [dict get $bypassed [[$driver getInst] getName]]
    }
    if {$driver ne "" && [dict exists $clones [[$driver getInst] getName]]} {
      return [lindex [dict get $clones [[$driver getInst] getName]] 1]
    }
    return $net
  }
  set rewired 0
  dict for {name inst} $affected {
    if {[dict exists $bypassed $name]} {
      continue
    }
    set target [expr {[dict exists $clones $name] ? [lindex [dict get $clones $name] 0] : $inst}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set input [new_input $net $next $clones $bypassed]
      set pin [[$iterm getMTerm] getName]
      if {$target ne $inst || $input ne $net} {
        attach $target $pin $input
      }
    }
    if {$target eq $inst} {
      incr rewired
      lappend ::rewired_cells $inst
    }
  }
  foreach flop $ends {
    set net [[$flop findITerm D] getNet]
    set input [new_input $net $next $clones $bypassed]
    if {$input ne $net} {
      attach $flop D $input
    }
  }
  foreach flop $ends {
    rename_output $flop eco_inuse_
  }
  puts "ECO: lane $lane sent cone of [dict size $cone] cells, [dict size $affected] read the output registers:\
    [dict size $clones] cloned, $rewired rewired, [dict size $bypassed] inverters bypassed"
}
puts "ECO: [expr {[llength $new_cells] - $lane_cells}] cells for the lanes' sent flags"

# Further fixes, which claim their lines of the difference
if {[info exists ::env(ECO_EDITS)]} {
  foreach script $::env(ECO_EDITS) {
    source $script
  }
}
if {[llength $unclaimed] > 0} {
  error "the patched synthesis has [llength $unclaimed] differences that no edit makes, first '[lindex $unclaimed 0]'"
}

# Places: each new cell starts at the mean of the cells that it connects to,
# the new ones included after the old ones have placed them
set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($pass == 0 && [lsearch -exact $new_cells $peer] >= 0)} {
          continue
        }
        if {[[$peer getMaster] isBlock]} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
    }
  }
}

# Only the new cells move, each a site clear of its neighbours (the 1.0
# ECO's lesson on pin access)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set padded {}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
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
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] was not placed"
  }
}

# Clock: each new flop on the nearest leaf of the tree that clocks the
# next_codebook registers, the root clk with no gate
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set reference [[find_inst "u_core_regs.next_codebook\[0\]\$_SDFF_PN0_"] findITerm CLK]
set root [clock_root [$reference getNet]]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [loads_of $net] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [clock_root $net] eq $root} {
    lappend leaves [list $net [$driver getInst]]
  }
}
if {[llength $leaves] == 0} {
  error "no clock leaf below $root"
}
foreach flop $flops {
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net driver
    set d [distance $flop $driver]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  attach $flop CLK $best
  puts [format "ECO: %s on clock leaf %s, %.1f um from its buffer" [$flop getName] [$best getName] $best_distance]
}

# Scan: each new flop goes into a chain ahead of the nearest scan flop on
# its own clock leaf, which then shifts from it; only where that leaf has
# none free, ahead of the nearest on the same root. A link between two
# leaves takes their skew into its hold: on R39's layout (R47) the nearest
# flop on the root, 1.5 um away, was clocked from another leaf 52 ps later
# at the fast corner, and the link read +3.5 ps of hold against the
# start's worst +5.4 ps.
set taken [dict create]
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  set best_distance 1e9
  set near ""
  set near_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0
        || [dict exists $taken [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set scan_in [[$inst findITerm SI] getNet]
    if {$clock eq "NULL" || $scan_in eq "NULL" || [clock_root $clock] ne $root} {
      continue
    }
    set d [distance $flop $inst]
    if {$clock eq $leaf && $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
    if {$d < $near_distance} {
      set near $inst
      set near_distance $d
    }
  }
  set where "on its leaf"
  if {$best eq ""} {
    set best $near
    set best_distance $near_distance
    set where "on another leaf, none free on its own"
  }
  if {$best eq ""} {
    error "no scan flop for [$flop getName]"
  }
  dict set taken [$best getName] 1
  attach $flop SE [[$best findITerm SE] getNet]
  attach $flop SI [[$best findITerm SI] getNet]
  attach $best SI [output_net $flop]
  puts [format "ECO: %s shifts into %s, %.1f um away, %s" [$flop getName] [$best getName] $best_distance $where]
}

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength $new_cells] new cells, $rerouted nets routed again"

# The cells that the ECO made or rewired, for its timing stage
set file [open $results/eco_cells.txt w]
foreach inst [concat $new_cells $rewired_cells] {
  puts $file [$inst getName]
}
close $file
global_route -end_incremental

source flow/scripts/eco_route.tcl
