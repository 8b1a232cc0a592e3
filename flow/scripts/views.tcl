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
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The top balances its registers to the partition's clock latency
if {$corner eq "slow"} {
  set file [open $views/${design}_latency.txt w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}
