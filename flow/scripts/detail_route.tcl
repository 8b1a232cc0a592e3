# Detailed route, with antenna repair rounds

read_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

if {![grt::have_routes]} {
  error "the database has no global routes"
}
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -or_seed 42 -verbose 1]
detailed_route {*}$arguments

set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $reports/5_2_antennas.log
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
