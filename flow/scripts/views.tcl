# Partition views for the top: abstract LEF, and Liberty for this session's
# corner from the final routed database (after the ECO) and its extracted
# parasitics

set final [file rootname $::env(FINAL_ODB)]
read_db $final.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $final.spef

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views

# Input slew budget at the partition's data pins, in ps. The view's setup and
# hold constraints are single values, taken at the slew that the pin is given
# here. Written at no slew, the slow view hid the delay that a slow edge adds
# inside: R23's scan_in[0] passed at the top by 29.4 ps with 141 ps at the
# pin and missed by 34.5 ps in flat timing. The slow view, which decides
# setup, is now written at the budget; the typical and fast views stay at no
# slew, which is the worse case for hold. Every view gives the data pins the
# budget as their limit, so that the top's repair and sign-off keep to it.
set input_slew_budget 150
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
if {$corner eq "slow"} {
  set_input_transition $input_slew_budget [get_ports $data_inputs]
}
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# The limit goes on each data input pin of the written view
set file [open $lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set limited 0
set out {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  # A bus group's own direction line is not a pin's; supply pins are not
  # in the list
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  lappend out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
    lappend out "${indent}max_transition : $input_slew_budget;"
    incr limited
  }
}
if {$limited != [llength $data_inputs]} {
  error "limited $limited input pins of the view, expected [llength $data_inputs]"
}
set file [open $lib w]
puts -nonewline $file [join $out "\n"]
close $file
puts "View $corner: $limited data inputs limited to $input_slew_budget ps"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The top balances its registers to the partition's clock latency
if {$corner eq "slow"} {
  set file [open $views/${design}_latency.txt w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}
