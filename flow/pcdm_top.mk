# Top level, placed on the partition's views

export DESIGN_NAME := pcdm_top
# Set rather than defaulted, because a parent make of the partition exports
# the partition's own list
export VERILOG_FILES := $(wildcard rtl/*.sv)
export BLACK_BOXES := pcdm_matcher
export SDC_FILE := flow/constraints/pcdm_top.sdc

# Partition views, written by 'make views LEVEL=pcdm_matcher'
export BLOCK_DIR := build/pcdm_matcher/views
export BLOCK_LEFS := $(BLOCK_DIR)/pcdm_matcher.lef
export BLOCK_SLOW_LIBS := $(BLOCK_DIR)/pcdm_matcher_slow.lib
export BLOCK_TYPICAL_LIBS := $(BLOCK_DIR)/pcdm_matcher_typical.lib
export BLOCK_FAST_LIBS := $(BLOCK_DIR)/pcdm_matcher_fast.lib
# The partition's mean register clock latency at the slow corner, in ps
export BLOCK_LATENCY := $(BLOCK_DIR)/pcdm_matcher_latency.txt

# Synthesis
export ABC_PERIOD := 1000
VT_LIST := L R
# Read registers stay out of the memories, so that the interleaver's token
# and skid words keep their RTL names
export SYNTH_MEMORY_ARGS := -nordff

# Floorplan
export FLOORPLAN_TCL := flow/scripts/pcdm_top_floorplan.tcl
export PDN_TCL := flow/scripts/pcdm_top_pdn.tcl
export CORE_MARGIN := 1.08
export STRIP_HEIGHT := 40
export CHANNEL_WIDTH := 10
export KEEPOUT_SIZE := 25
export PIN_LAYER := M5
export MAX_ROUTING_LAYER := M7
export SCAN_CHAINS := 8

# Placement
export PLACE_DENSITY := 0.60
export NUM_CORES := 8

# Repair aims above zero: R23 ended its routed stage at -12.0 ps and its ECO
# at -2.4 ps on out_ready, which the stages had left at +0.4 ps after global
# route with no margin
export SETUP_MARGIN := 20
# The ECO on extracted parasitics aims higher at both. Flat timing of R25
# (R21 in every slot) read out_ready 21.4 ps worse than the top (-14.3
# against +7.1 ps), because the mean clock arrival that the port budgets
# count from takes in the partitions' registers there (468.5 against about
# 447 ps), and top-to-partition hold 8.6 ps worse (-3.3 against +5.3 ps).
export ECO_SETUP_MARGIN := 25
export ECO_HOLD_MARGIN := 10
# The core ports whose registers the ECO keeps near their mean clock
# arrival: the framer and FEC buses, and the eight core scan chains, whose
# last flops sign-off counts as port registers too (R27: the end of chain 5,
# 60.6 ps from the mean). The APB bus and its chain are timed on pclk.
export PORT_SKEW_PORTS := in_data* in_valid in_ready out_ready out_data* out_valid \
  $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)] scan_out[$(chain)])

# Repair may fill the strip; the partitions' area counts in the utilization
export MAX_UTILIZATION := 92

# Early sign-off checks, on the netlist until the top is placed
EARLY_INPUT ?= build/pcdm_top/1_synth.v

# Routing: the kit's stock global-route adjustment on M2 to M7
export GRT_ADJUSTMENT := 0.25
export BLOCK_GDS := build/pcdm_matcher/7_eco.gds

# The routed database that sign-off reads, after the ECO
export FINAL_ODB := build/pcdm_top/7_eco.odb
