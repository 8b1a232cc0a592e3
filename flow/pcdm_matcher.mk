# Matcher partition

export DESIGN_NAME := pcdm_matcher
# The partition's own sources, as its design file lists them, so that an edit
# of the top's RTL leaves the partition's synthesis standing
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcdm_matcher.json"))["files"]))')
export BLACK_BOXES :=
export SDC_FILE := flow/constraints/pcdm_matcher.sdc

# Synthesis
export ABC_PERIOD := 1000
VT_LIST := L R
# Memories keep their read registers merged, as in the signed-off netlist
export SYNTH_MEMORY_ARGS :=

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

# Repair margins. R17 read setup 34.7 ps worse after extraction than at
# global route (-0.9 against -35.6 ps), so the tree and global-route repair
# aim 30 ps above zero. Hold inside the partition read 9.9 ps worse in flat
# timing than alone (-7.7 against +2.2 ps). A 20 ps hold margin at the tree
# took 4,091 buffers and 51% utilization on estimates, so the tree keeps the
# stock 10 ps, and so does the ECO on extracted parasitics (15 ps there
# asked for 4,632 buffers).
export SETUP_MARGIN := 30
export ECO_HOLD_MARGIN := 10
# No port register moves in the ECO (R21's port skew is 41.5 ps)
export PORT_SKEW_PORTS :=

# Early sign-off checks
EARLY_INPUT ?= build/pcdm_matcher/3_place.odb

# Routing: the kit's stock global-route adjustment on M2 to M6
export GRT_ADJUSTMENT := 0.25

# The routed database that sign-off and the views read, after the ECO
export FINAL_ODB := build/pcdm_matcher/7_eco.odb
