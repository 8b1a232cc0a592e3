# Global placement, timing-driven, and scan stitching

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/scripts/load.tcl
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# Port buffers first, so that the placer's own repair can also buffer the
# scan enable, which drives every flop
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scripts/scan_stitch.tcl
check_constraints

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
