# Timing of one level at one mode and corner on the hand-off netlist and
# SPEF, in a fresh OpenROAD session as a chip team would run it

source scripts/handoff_gates.tcl

set started [clock seconds]
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "PROBLEM $text"
}

# checked STEP SCRIPT ALLOWED: runs SCRIPT with its messages captured. A Tcl
# error or a warning is a problem, unless the warning matches ALLOWED.
proc checked {step script {allowed {^$}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    problem "$step: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {^(\[)?(Warning|Error|WARNING|ERROR)} $line] && ![regexp $allowed $line]} {
      problem "$step: $line"
    }
  }
  return [expr {!$failed}]
}

# Clock latency of a register clock pin: early and late arrival of the
# rising edge, and their mean, as the port budgets take it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# The clock pin of the register that owns PIN, or "macro" when a macro
# owns it (a partition or an SRAM, whose registers lie behind its own clock
# tree), or "" for a port
proc clock_pin_of {pin} {
  global register_clock_pins
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if {[dict exists $register_clock_pins [get_full_name $other]]} {
      return $other
    }
  }
  return macro
}

# Registers on port paths: the endpoint of each input's paths and the
# startpoint of each output's, with their clock latency
proc port_registers {prefix} {
  global register_clock_pins
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set register_clock_pins [get_full_name $pin] 1
    }
  }
  set rows {}
  set seen [dict create]
  set macro_ends 0
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  set ends {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set path [$end path]
    lappend ends [list in [[$path start_path] pin] [$path pin]]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set path [$end path]
    lappend ends [list out [$path pin] [[$path start_path] pin]]
  }
  foreach end $ends {
    lassign $end direction port pin
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin eq "macro"} {
      incr macro_ends
    } elseif {$clock_pin ne "" && ![dict exists $seen [get_full_name $clock_pin]]} {
      dict set seen [get_full_name $clock_pin] 1
      lappend rows [list $direction [get_full_name $port] $clock_pin]
    }
  }

  set table {}
  foreach row $rows {
    lassign $row direction port clock_pin
    set clock [lindex [get_property $clock_pin clocks] 0]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    lappend table [list $direction $port [get_full_name $clock_pin] $clock_name {*}[latency $clock_pin]]
  }

  set file [open ${prefix}_port_registers.txt w]
  puts $file [format "%-3s %-24s %-6s %9s %9s %9s %9s  %s" dir port clock "early ps" "late ps" "mean ps" "off ps" register]
  set summary {}
  foreach clock_name [lsort -unique [lmap row $table {lindex $row 3}]] {
    set rows_of_clock [lsearch -all -inline -index 3 -exact $table $clock_name]
    set means [lmap row $rows_of_clock {lindex $row 6}]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    foreach row [lsort -real -index 6 $rows_of_clock] {
      lassign $row direction port pin clock early late value
      puts $file [format "%-3s %-24s %-6s %9.1f %9.1f %9.1f %+9.1f  %s" $direction $port $clock $early $late \
        $value [expr {$value - $mean}] $pin]
    }
    set low [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    lappend summary [format "%s: %d port registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, furthest %.1f ps from the mean" \
      $clock_name [llength $means] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  }
  close $file
  if {$macro_ends > 0} {
    lappend summary "$macro_ends port paths end at macro pins and are left out"
  }
  return $summary
}

proc main {} {
  global problems

  set level $::env(HANDOFF_LEVEL)
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set kind $::env(HANDOFF_SDC_KIND)
  set prefix $::env(HANDOFF_PREFIX)
  file mkdir [file dirname $prefix]

  # Inputs
  set libraries [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB) $::env(HANDOFF_BLOCK_LIBS)]
  set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(HANDOFF_BLOCK_LEF)]
  set netlist $::env(HANDOFF_NETLIST)
  set spef $::env(HANDOFF_SPEF)
  set sdc $::env(HANDOFF_SDC)
  puts "inputs $kind SDC $sdc, netlist $netlist, SPEF $spef"
  foreach path [concat $netlist $spef $sdc $libraries $lefs] {
    if {![file readable $path]} {
      problem "missing input $path"
    }
  }
  if {$problems > 0} {
    return
  }

  # The kit's fast XOR and half-adder views carry arcs that the slow ones
  # lack, as in the flow
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  checked views {
    foreach lef $lefs {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty $library
    }
  }

  # Taps and fillers have a layout and no timing
  checked netlist {
    read_verilog $netlist
    link_design $level
  } {ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\S* has no liberty cell}
  if {$problems > 0} {
    return
  }
  checked parasitics {
    read_spef $spef
  }

  # Constraints. The project's SDC takes its port budgets from the built
  # tree through the sign-off helper, and the hand-off SDC stands alone. A
  # gate's SE set to don't care differs from the 1 that test_mode drives
  # onto it (STA-1521), as intended.
  set gates_open [expr {$mode in $::env(HANDOFF_OPEN_GATE_MODES)}]
  suppress_message STA 1521
  if {$kind eq "project"} {
    if {$gates_open} {
      puts "[open_clock_gates] clock gates opened"
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    checked constraints {
      read_sdc $sdc
      set_propagated_clock [all_clocks]
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "reference pin [string map {, { }} $key]"
    }
  } else {
    checked constraints {
      read_sdc $sdc
    }
    foreach clock [all_clocks] {
      if {![get_property $clock is_propagated]} {
        problem "clock [get_name $clock] is not propagated by the SDC"
      }
    }
  }

  checked {clock gates} {
    puts "[check_clock_gates $gates_open] clock gates held open by the SDC"
  }

  # Every register gets a clock edge
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) < -1e9} {
      incr unclocked
    }
  }
  if {$unclocked > 0} {
    problem "$unclocked register clock pins get no clock edge"
  }

  # In shift mode the scan enable's case analysis leaves the functional data
  # pins unconstrained, so there they are counted, not failed
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $log -> unconstrained
  puts "$unconstrained unconstrained endpoints"
  if {$mode eq "func" && $unconstrained > 0} {
    problem "$unconstrained unconstrained endpoints in the functional mode"
  }
  utl::redirectStringBegin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::redirectStringEnd]]
  if {$log ne ""} {
    puts $log
    problem "check_setup: [lindex [split $log \n] 0]"
  }

  set setup [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set hold_total [sta::total_negative_slack -min]
  set result [format "setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" $setup $setup_total $hold $hold_total]

  # Reports, with the hand-off SDC only
  if {$kind eq "handoff"} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_hold.rpt
    report_clock_skew -setup -digits 1 > ${prefix}_clock_skew.rpt
    report_clock_skew -hold -digits 1 >> ${prefix}_clock_skew.rpt
    report_clock_latency -digits 1 > ${prefix}_clock_latency.rpt
    set ports [port_registers $prefix]
    set file [open ${prefix}_summary.txt w]
    puts $file "$level $mode $corner: $result"
    foreach line $ports {
      puts $file "$level $mode $corner: $line"
      puts "PORTS $level $mode $corner $line"
    }
    close $file
  }
  puts "TIMING $level $mode $corner $kind: $result"
}

if {[catch main message]} {
  problem "error: $message"
}
puts [format "TIMING %s %s %s %s: %s, %d problems, %d s" $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) \
  $::env(HANDOFF_CORNER) $::env(HANDOFF_SDC_KIND) [expr {$problems == 0 ? "PASS" : "FAIL"}] $problems \
  [expr {[clock seconds] - $started}]]
exit [expr {$problems == 0 ? 0 : 1}]
