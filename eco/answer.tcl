# Answer fix of release 1.2 on the routed top of release 1.0, sourced by the
# ECO script after the in-use edits, with its procs and the difference's
# unclaimed lines. The core keeps its answer through a core reset, and the
# APB side gives a taken answer ahead of IN_RESET.

# Source register of a net, through buffers and inverters, with the net's
# polarity: every register of 1.0 gives its value inverted on QN
proc answer_source {net} {
  set inverted 1
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[is_flop $inst]} {
      return [list [register_of [string map {\\ {}} [$inst getName]]] [expr {!$inverted}]]
    } else {
      return [list "" 0]
    }
  }
}

# Input pins of a gate that a register drives, with their polarity
proc answer_inputs {inst registers} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [answer_source $net] register positive
    if {[lsearch -exact $registers $register] >= 0} {
      lappend found [list [[$iterm getMTerm] getName] $register $positive $net]
    }
  }
  return $found
}

# Inputs of a gate that enter as one term of its AND
proc and_terms {master} {
  switch -regexp -matchvar match -- $master {
    {^AND([2-5])x} {
      return [lrange {A B C D E} 0 [expr {[lindex $match 1] - 1}]]
    }
    {^OA21x} {
      return {B}
    }
    {^OA211x} {
      return {B C}
    }
  }
  return {}
}

set answer_recoded {}
set unclaimed_left {}
foreach line $unclaimed {
  lassign $line kind name
  if {$kind eq "recoded" && [regexp {^u_core_regs\.response_(data\[[0-9]+\]|error)\$} $name]} {
    lappend answer_recoded $name
  } else {
    lappend unclaimed_left $line
  }
}
set unclaimed $unclaimed_left
if {[llength $answer_recoded] != 65} {
  error "expected the 65 answer registers recoded, found [llength $answer_recoded]"
}

# Answer registers
# The core reset enters each register's last gate as one term of its AND.
# That input takes another AND term of the same gate, or a tie cell where the
# gate has none.
set core_reset u_core_reset_sync.stage2
set ties 0
set answer_rewired 0
foreach name $answer_recoded {
  set flop [find_inst $name]
  set net [[$flop findITerm D] getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    if {[llength [loads_of $net]] != 1} {
      error "the D net of $name has [llength [loads_of $net]] loads"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "" || [llength [loads_of $net]] != 1} {
    error "no gate of its own drives the D pin of $name"
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  set resets [answer_inputs $gate [list $core_reset]]
  if {[llength $resets] != 1} {
    error "$name: [$gate getName] ($master) reads the core reset on [llength $resets] pins"
  }
  lassign [lindex $resets 0] pin register positive
  set terms [and_terms $master]
  if {!$positive || [lsearch -exact $terms $pin] < 0} {
    error "$name: the core reset enters [$gate getName] ($master) on $pin, not as a term of its AND"
  }
  set other ""
  foreach term $terms {
    if {$term ne $pin && [[$gate findITerm $term] getNet] ne "NULL"} {
      set other [[$gate findITerm $term] getNet]
      break
    }
  }
  if {$other eq ""} {
    set tie [new_cell TIEHIx1_ASAP7_75t_R eco_answer_tie$ties]
    set other [new_net eco_answer_tie${ties}_out]
    attach $tie H $other
    incr ties
  }
  attach $gate $pin $other
  lappend ::rewired_cells $gate
  incr answer_rewired
}
puts "ECO: $answer_rewired answer registers free of the core reset, $ties tie cells"

# Answer registers' QN nets, named for equivalence
foreach name $answer_recoded {
  rename_output [find_inst $name] eco_answer_
}

# APB answer
# A core access's read data and PSLVERR read IN_RESET only where no answer
# has been taken, which is IN_RESET with access_done low in place of
# IN_RESET. The data bits' gates that also read access_done low as a term of
# their OR lose IN_RESET outright; PSLVERR's gate takes the new term.
set done u_apb_regs.access_done
set in_reset u_apb_regs.u_core_sync.stage2\[1\]
set error_flag u_apb_regs.access_error

proc answer_ends {net} {
  set ends [dict create]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_flop $inst] || [[$inst getMaster] isBlock] || [$inst getFirstOutput] eq "NULL"} {
        dict set ends [$inst getName] 1
      } else {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [dict keys $ends]
}

proc only_ports {ends pattern} {
  foreach end $ends {
    if {![string match $pattern $end]} {
      return 0
    }
  }
  return [expr {[llength $ends] > 0}]
}

set data_gates 0
set error_gates 0
set in_reset_net ""
set error_gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_flop $inst] || [regexp {^(BUF|HB|INV|TIE|DECAP|FILL|TAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set inputs [answer_inputs $inst [list $done $in_reset $error_flag]]
  set reset_pins {}
  set done_pins {}
  foreach input $inputs {
    lassign $input pin register positive net
    if {$register eq $in_reset} {
      lappend reset_pins [list $pin $positive $net]
    } elseif {$register eq $done} {
      lappend done_pins [list $pin $positive $net]
    }
  }
  if {[llength $reset_pins] == 0 || [llength $done_pins] == 0} {
    continue
  }
  set ends [answer_ends [[$inst getFirstOutput] getNet]]
  if {[only_ports $ends apb_prdata*]} {
    if {![regexp {^OR[2-5]x} $master] || [llength $reset_pins] != 1 || [llength $done_pins] != 1
        || ![lindex $reset_pins 0 1] || [lindex $done_pins 0 1]} {
      error "[$inst getName] ($master) reads IN_RESET and access_done on the read data's path in a way this ECO does not take"
    }
    set in_reset_net [lindex $reset_pins 0 2]
    attach $inst [lindex $reset_pins 0 0] [lindex $done_pins 0 2]
    lappend ::rewired_cells $inst
    incr data_gates
  } elseif {[only_ports $ends apb_pslverr]} {
    if {$error_gate ne ""} {
      error "both [$error_gate getName] and [$inst getName] read IN_RESET and access_done for PSLVERR"
    }
    set error_gate $inst
    set error_inputs [list $reset_pins $done_pins]
  }
}
if {$data_gates == 0 || $error_gate eq "" || $in_reset_net eq ""} {
  error "the APB answer's gates were not found: $data_gates on the read data, PSLVERR's [expr {$error_gate eq "" ? "none" : [$error_gate getName]}]"
}

# PSLVERR's gate reads IN_RESET low (OAI21: access_done and access_error low
# in its OR, IN_RESET low as the AND term), so that input takes
# NAND(IN_RESET, access_done low)
lassign $error_inputs reset_pins done_pins
set master [[$error_gate getMaster] getName]
if {![regexp {^OAI21x} $master] || [llength $reset_pins] != 1 || [lindex $reset_pins 0 1]
    || [lindex $reset_pins 0 0] ne "B" || [llength $done_pins] != 1 || [lindex $done_pins 0 1]} {
  error "PSLVERR's gate [$error_gate getName] ($master) is not the OAI21 that this ECO takes"
}
set term [new_cell NAND2x1_ASAP7_75t_R eco_answer_error_reset]
attach $term A $in_reset_net
attach $term B [lindex $done_pins 0 2]
set net [new_net eco_answer_error_reset_out]
attach $term Y $net
attach $error_gate B $net
lappend ::rewired_cells $error_gate
puts "ECO: $data_gates gates of the read data lose IN_RESET, PSLVERR's [$error_gate getName] takes IN_RESET without an answer"
