# Global route, electrical and timing repair on the routed estimates, and
# antenna repair

read_db $::env(RESULTS_DIR)/4_cts.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
source flow/scripts/report.tcl
set_dont_use $::env(DONT_USE)

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLOCK_LAYER)-$top
set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
set reports $::env(REPORTS_DIR)

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# Setup is repaired in func, because shift runs at a tenth of the clock;
# hold is repaired with the test controls free, so shift paths get it too
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(REPAIR_PASSES) -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.log

estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $::env(RESULTS_DIR)/5_1_grt.odb
