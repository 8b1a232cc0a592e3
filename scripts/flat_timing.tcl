# Flat timing of pcdm_top with the partition in all four slots, one mode and
# corner a session

set started [clock seconds]
set mode ""
set corner ""
set problems 0
set floating 0
set partitions {u_matcher0 u_matcher1 u_matcher2 u_matcher3}

proc problem {text} {
  global problems
  incr problems
  puts "PROBLEM $text"
}

# checked STEP SCRIPT ALLOWED: runs SCRIPT with its messages captured. A Tcl
# error or a warning is a problem, unless the warning matches ALLOWED.
proc checked {step script {allowed {^$}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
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

proc finish {} {
  global problems mode corner started
  set verdict [expr {$problems == 0 ? "PASS" : "FAIL"}]
  puts [format "FLAT %s %s: %s, %d problems, %d s" $mode $corner $verdict $problems \
    [expr {[clock seconds] - $started}]]
  exit [expr {$problems == 0 ? 0 : 1}]
}

proc main {} {
  global problems floating partitions mode corner

  set mode $::env(SIGNOFF_MODE)
  set corner $::env(FLAT_CORNER)
  set reports $::env(FLAT_REPORTS)
  file mkdir $reports
  set prefix $reports/${mode}_$corner

  # Inputs
  if {$corner ni {slow fast}} {
    problem "corner $corner is neither slow nor fast"
    finish
  }
  set libraries [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB)]
  set inputs [dict create]
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_MATCHER_NETLIST FLAT_MATCHER_SPEF FLAT_SDC} {
    dict set inputs $name [string map [list "{corner}" $corner] $::env($name)]
  }
  dict for {name path} $inputs {
    puts "input $name $path"
  }
  foreach path [concat [dict values $inputs] $libraries] {
    if {![file readable $path]} {
      problem "missing input $path"
    }
  }
  if {$problems > 0} {
    finish
  }

  # The kit's fast XOR and half-adder views carry arcs that the slow ones
  # lack, as in the flow
  suppress_msg 1212 1111 1140
  checked liberty {
    foreach library $libraries {
      read_liberty $library
    }
  }

  # Netlists. Taps and fillers have no Liberty and become black boxes.
  checked netlists {
    read_verilog [dict get $inputs FLAT_TOP_NETLIST]
    read_verilog [dict get $inputs FLAT_MATCHER_NETLIST]
    link_design pcdm_top
  } {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_[LRS]L? not found}
  if {$problems > 0} {
    finish
  }
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name==pcdm_matcher" *] {get_full_name $cell}]]
  if {$found ne $partitions} {
    problem "partition instances are {$found}, expected {$partitions}"
  }
  foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      problem "$name is not linked to the partition's netlist"
    }
  }

  # Parasitics, the partition's once for each instance
  checked parasitics {
    read_spef [dict get $inputs FLAT_TOP_SPEF]
    foreach name $partitions {
      read_spef -path $name [dict get $inputs FLAT_MATCHER_SPEF]
    }
  }

  set ::clock_tree_built 1
  checked constraints {
    read_sdc [dict get $inputs FLAT_SDC]
    set_propagated_clock [all_clocks]
  }

  # Annotation. A driver whose net reaches no load has nothing to annotate
  # and is only counted and named. An input port with no load is one that
  # the design ignores, such as the low bits of the APB byte address, and is
  # named apart from the cells.
  set stranded {}
  set unused {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "partial"} {
      problem "net of $name is partly annotated"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads > 0} {
      problem "net of $name ($loads loads) has no parasitics"
    } elseif {[$pin is_top_level_port]} {
      lappend unused $name
    } else {
      incr floating
      lappend stranded $name
    }
  }
  puts "$floating drivers reach no load: [join $stranded]"
  puts "[llength $unused] inputs reach no load: [join $unused]"

  # Slack over the whole block
  set slack [dict create]
  foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    dict set slack $check [list $worst $total]
    puts [format "%s: worst %.1f ps, total negative %.1f ps" $check $worst $total]
    if {$worst < 0} {
      problem [format "%s slack %.1f ps" $check $worst]
    }
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > ${prefix}_hold.rpt

  # Crossing paths: through any data pin on a partition's edge, setup at the
  # slow corner and hold at the fast one
  set edge_pins {}
  foreach name $partitions {
    foreach pin [get_pins $name/*] {
      if {[get_full_name $pin] ne "$name/clk"} {
        lappend edge_pins $pin
      }
    }
  }
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set ends [find_timing_paths -through $edge_pins -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]

  # The path ends are freed by the next search, so everything is read from
  # them and the worst are reported before anything else is timed.
  set crossings {}
  foreach path_end $ends {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path pin]
    set launch ""
    if {![$start is_top_level_port]} {
      foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin is_register_clock]} {
          set launch $pin
        }
      }
    }
    set capture ""
    if {[$path_end is_check]} {
      set capture [[$path_end target_clk_path] pin]
    }
    set from [expr {[regexp {^(u_matcher\d)/} [get_full_name $start] -> owner] ? $owner : "top"}]
    set to [expr {[regexp {^(u_matcher\d)/} [get_full_name $end] -> owner] ? $owner : "top"}]
    if {$from eq "top"} {
      set direction "top->partition"
    } elseif {$to eq "top"} {
      set direction "partition->top"
    } else {
      set direction "partition->partition"
    }
    lappend crossings [list $direction [sta::time_sta_ui [$path_end slack]] $start $end $launch $capture]
  }
  sta::redirect_file_begin ${prefix}_crossing_paths.rpt
  sta::report_path_ends [lrange $ends 0 9]
  sta::redirect_file_end

  # Clock latency of each register on a crossing, the mean of early and late
  # as the port budgets take it
  set latency [dict create]
  set latencies {}
  foreach crossing $crossings {
    foreach pin [lrange $crossing 4 5] {
      if {$pin eq "" || [dict exists $latency $pin]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      set value ""
      if {$edge ne ""} {
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {[dict exists $arrivals clk]} {
          set value [sta::time_sta_ui [lindex [dict get $arrivals clk] 1]]
        }
      }
      dict set latency $pin $value
      if {$value ne ""} {
        set owner [expr {[string match u_matcher* [get_full_name $pin]] ? "partition" : "top"}]
        lappend latencies [list $owner $value]
      }
    }
  }

  # Crossing table and summary by direction
  set file [open ${prefix}_crossings.txt w]
  puts $file [format "%-21s %9s %9s %9s  %s -> %s" direction "slack ps" "launch ps" "capture ps" start end]
  set directions [dict create]
  foreach crossing $crossings {
    lassign $crossing direction value start end launch capture
    set times {}
    foreach pin [list $launch $capture] {
      set time [expr {$pin eq "" ? "" : [dict get $latency $pin]}]
      lappend times [expr {$time eq "" ? "-" : [format %.1f $time]}]
    }
    puts $file [format "%-21s %9.1f %9s %9s  %s -> %s" $direction $value {*}$times \
      [get_full_name $start] [get_full_name $end]]
    if {![dict exists $directions $direction]} {
      dict set directions $direction [list 0 0 $value 0.0]
    }
    lassign [dict get $directions $direction] count failing worst total
    incr count
    if {$value < 0} {
      incr failing
      set total [expr {$total + $value}]
    }
    dict set directions $direction [list $count $failing [expr {min($worst, $value)}] $total]
  }
  close $file

  set summary {}
  foreach direction {top->partition partition->top partition->partition} {
    if {![dict exists $directions $direction]} {
      puts "$check $direction: no paths"
      continue
    }
    lassign [dict get $directions $direction] count failing worst total
    puts [format "%s %s: %d endpoints, %d failing, worst %.1f ps, total negative %.1f ps" \
      $check $direction $count $failing $worst $total]
    lappend summary [format "%s %.1f" $direction $worst]
  }
  if {[llength $crossings] == 0} {
    problem "no path crosses a partition's edge"
  }

  set spread "-"
  if {[llength $latencies] > 0} {
    foreach owner {top partition} {
      set values {}
      foreach entry $latencies {
        if {[lindex $entry 0] eq $owner} {
          lappend values [lindex $entry 1]
        }
      }
      if {[llength $values] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clk latency of %s registers on crossings: %d, %.1f to %.1f ps, mean %.1f ps" \
          $owner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
      }
    }
    set values [lmap entry $latencies {lindex $entry 1}]
    set spread [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }

  puts [format "FLAT %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f); %s crossings: %s; latency spread %s ps; %d floating drivers" \
    $mode $corner {*}[dict get $slack setup] {*}[dict get $slack hold] $check [join $summary ", "] $spread $floating]
}

if {[catch main message]} {
  problem "error: $message"
}
finish
