# Placement: electrical repair, legalization and timing at both corners

read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source flow/scripts/load.tcl
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report.tcl
report_stage 3_place

write_db $::env(RESULTS_DIR)/3_place.odb
