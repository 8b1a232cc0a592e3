# Static IR drop of one level on VDD and VSS at the typical corner, with
# vectorless activity

set final [file rootname $::env(FINAL_ODB)]
set out $::env(HANDOFF_IR_DIR)
file mkdir $out

read_db $final.odb
source flow/scripts/load.tcl
read_spef $final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Layer resistance: the platform's, and the extraction rules' for M8 and M9,
# which the platform leaves at zero (PSM-0021)
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# Supply of the typical Liberty
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Power: every input toggles once in ten cycles, as OpenSTA assumes by
# default, and the activity propagates through the logic
set_power_activity -input -activity 0.1 -duty 0.5
utl::redirectStringBegin
report_power -digits 6
set power_report [utl::redirectStringEnd]
set file [open $out/power.rpt w]
puts -nonewline $file $power_report
close $file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  error "no total in the power report"
}

# Each partition instance draws the partition's own total power
set block_power 0.0
set partitions [get_cells -quiet -filter "ref_name==pcdm_matcher" *]
if {[llength $partitions] > 0} {
  set file [open $::env(HANDOFF_BLOCK_POWER)]
  set block_power [string trim [read $file]]
  close $file
  foreach cell $partitions {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power $block_power
  }
}
set level_power [expr {$total + [llength $partitions] * $block_power}]
set file [open $out/power.txt w]
puts $file $level_power
close $file
puts [format "Power: %.2f mW, of which %d partitions at %.2f mW" [expr {$level_power * 1e3}] \
  [llength $partitions] [expr {$block_power * 1e3}]]

# Bump points of the top, as squares of the M9 strap width. Without them a
# level is fed over its block pins.
proc write_sources {net voltage path} {
  set file [open $::env(HANDOFF_BUMPS)]
  set text [read $file]
  close $file
  if {![regexp -line "^sources\\.$net = (.*)\$" $text -> list]} {
    error "no sources for $net in $::env(HANDOFF_BUMPS)"
  }
  set file [open $path w]
  set count 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list] {
    puts $file "$x,$y,1.6,$voltage"
    incr count
  }
  close $file
  return $count
}

# Worst drop over 10 um tiles, from the solver's voltage at every node
proc write_tiles {net voltage csv path} {
  set file [open $csv]
  gets $file
  set worst [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y value
    set drop [expr {abs($voltage - $value) * 1e3}]
    set key [list [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
    if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
      dict set worst $key $drop
    }
  }
  close $file
  set file [open $path w]
  puts $file "x_um,y_um,worst_drop_mv"
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $worst]]] {
    puts $file [format "%d,%d,%.3f" {*}$key [dict get $worst $key]]
  }
  close $file
}

foreach net {VDD VSS} voltage [list $supply 0] {
  set arguments [list -net $net -voltage_file $out/${net}_voltage.csv]
  if {[info exists ::env(HANDOFF_BUMPS)] && $::env(HANDOFF_BUMPS) ne ""} {
    set count [write_sources $net $voltage $out/${net}_sources.csv]
    puts "IR $net: $count bump points"
    lappend arguments -vsrc $out/${net}_sources.csv
  }
  utl::redirectStringBegin
  analyze_power_grid {*}$arguments
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  set file [open $out/$net.rpt w]
  puts -nonewline $file $report
  close $file
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> worst] || ![regexp {Average IR drop\s*:\s*(\S+) V} $report -> average]} {
    error "no IR drop in the report of $net"
  }
  write_tiles $net $voltage $out/${net}_voltage.csv $out/${net}_map.csv
  puts [format "IR %s: worst drop %.2f mV (%.2f%% of %.2f V), average %.3f mV" $net [expr {$worst * 1e3}] \
    [expr {$worst / $supply * 100}] $supply [expr {$average * 1e3}]]
}
