# Matcher partition

export DESIGN_NAME := pcdm_matcher
export VERILOG_FILES ?= $(wildcard rtl/*.sv)
export BLACK_BOXES :=
export SDC_FILE := flow/constraints/pcdm_matcher.sdc

# Synthesis
export ABC_PERIOD := 1000
VT_LIST := L R

# Floorplan
export FLOORPLAN_TCL := flow/scripts/pcdm_matcher_floorplan.tcl
export PDN_TCL := flow/scripts/pcdm_matcher_pdn.tcl
export CORE_UTILIZATION := 48
# Repair buffers and taps add about a tenth to the synthesized area by the
# end of placement, so the outline is sized for the grown area.
export AREA_GROWTH := 1.10
export CORE_ASPECT := 1.5
export CORE_MARGIN := 1.08
export PIN_LAYER := M5
export MAX_ROUTING_LAYER := M6
export SCAN_CHAINS := 8

# Placement
export PLACE_DENSITY := 0.60
export NUM_CORES := 8

# Early sign-off checks
EARLY_INPUT ?= build/pcdm_matcher/3_place.odb

# Routing: the kit's stock global-route adjustment on M2 to M6
export GRT_ADJUSTMENT := 0.25

# The routed database that sign-off reads
export FINAL_ODB := build/pcdm_matcher/6_final.odb
