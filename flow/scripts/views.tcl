# Partition views for the top: abstract LEF, and Liberty for this session's corner

read_db $::env(RESULTS_DIR)/3_place.odb
source flow/scripts/load.tcl
read_constraints
source $::env(RC_TCL)
estimate_parasitics -placement

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
