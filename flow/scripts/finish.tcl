# Fill, supply connections, final reports on extracted parasitics, and the
# final database, DEF and netlist

read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source flow/scripts/report.tcl

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, because
# extract_parasitics drops the router's patches (its minimum-area fixes)
set results $::env(RESULTS_DIR)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Parasitics from the routed wires, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
