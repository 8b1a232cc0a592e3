# Stage reports in func mode: setup at the slow corner, hold at the fast
# corner, failing endpoints grouped by register, electrical misses and area.
# The caller has estimated or read parasitics.

proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/${stage}_hold.rpt

  set groups [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [[$end path] pin]]
    set register [regsub -all {\[[0-9]+\]} [regsub {\$.*} $endpoint {}] {[*]}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $groups $register]} {
      set start [get_full_name [[[$end path] start_path] pin]]
      dict set groups $register [list 0 0.0 $slack $start]
    }
    lassign [dict get $groups $register] count total worst start
    dict set groups $register [list [incr count] [expr {$total + $slack}] $worst $start]
  }
  set file [open $reports/${stage}_setup_by_register.rpt w]
  puts $file [format "%-60s %6s %9s %11s  %s" register ends "worst ps" "total ps" "worst path starts at"]
  foreach {register values} [lsort -stride 2 -index {1 2} -real $groups] {
    lassign $values count total worst start
    puts $file [format "%-60s %6d %9.1f %11.1f  %s" $register $count $worst $total $start]
  }
  close $file

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set setup [sta::worst_slack -max -scene slow]
  set tns [sta::total_negative_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set hold_tns [sta::total_negative_slack -min -scene fast]
  set summary [format "Timing: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" \
    $setup $tns $hold $hold_tns]
  utl::redirectStringBegin
  report_design_area
  set area [string trim [utl::redirectStringEnd]]
  puts $summary
  puts $area
  set file [open $reports/${stage}_summary.txt w]
  puts $file $summary
  puts $file $area
  close $file
  unset_case_analysis [get_ports {scan_en test_mode}]
}
