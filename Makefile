# Alchiba-DM build, one level at a time (LEVEL=pcdm_matcher or pcdm_top)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= pcdm_matcher
include flow/$(LEVEL).mk
include flow/platform.mk

export RESULTS_DIR := build/$(LEVEL)
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs

# The top that the own checks, flat timing and hand-off read: 1.0's flow
# (build/pcdm_top) or, for release 1.2, the ECO's (build/eco_1_2)
export TOP_BUILD ?= build/pcdm_top
ifeq ($(LEVEL),pcdm_top)
ifneq ($(TOP_BUILD),build/pcdm_top)
FINAL_ODB := $(TOP_BUILD)/7_eco.odb
endif
endif

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED = TIMEFORMAT="$(LEVEL) $@: %0R s"; time

# run_stage LOG, COMMAND: log the command, show the tail on failure
run_stage = mkdir -p $(LOG_DIR) $(REPORTS_DIR); $(TIMED) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }

FLOW_SCRIPTS := flow/scripts/load.tcl flow/$(LEVEL).mk flow/platform.mk

.PHONY: synth floorplan global_place place cts grt route finish gds eco views signoff bumps pictures early ci check-floorplan check-floorplan-fault run-tcl clean

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
global_place: $(RESULTS_DIR)/3_1_global_place.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_2_route.odb
finish: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
views: $(RESULTS_DIR)/views/$(DESIGN_NAME).lef

$(RESULTS_DIR)/1_synth.v: $(VERILOG_FILES) flow/scripts/synth.tcl flow/$(LEVEL).mk flow/platform.mk
	$(call run_stage,1_synth,yosys -c flow/scripts/synth.tcl)
	@grep -m1 " cells$$" $(REPORTS_DIR)/synth_stat.txt

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.v $(SDC_FILE) $(FLOW_SCRIPTS) \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl $(FLOORPLAN_TCL) $(PDN_TCL) $(BLOCK_LEFS)
	$(call run_stage,2_floorplan,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/floorplan.tcl)
	@grep "^Outline" $(LOG_DIR)/2_floorplan.log

$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILE) $(FLOW_SCRIPTS) \
  flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)
	$(call run_stage,3_1_global_place,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/global_place.tcl)
	@grep "^Scan" $(LOG_DIR)/3_1_global_place.log

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_1_global_place.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/place.tcl
	$(call run_stage,3_place,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/place.tcl)
	@grep "^Timing" $(LOG_DIR)/3_place.log

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/cts.tcl flow/scripts/report.tcl
	$(call run_stage,4_cts,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/cts.tcl)
	@grep "^Timing" $(LOG_DIR)/4_cts.log

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/global_route.tcl flow/scripts/report.tcl
	$(call run_stage,5_1_grt,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/global_route.tcl)
	@grep "^Timing" $(LOG_DIR)/5_1_grt.log

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/detail_route.tcl
	$(call run_stage,5_2_route,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/detail_route.tcl)
	@grep "Design area" $(LOG_DIR)/5_2_route.log

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_2_route.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/finish.tcl flow/scripts/report.tcl
	$(call run_stage,6_finish,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/finish.tcl)
	@grep "^Timing" $(LOG_DIR)/6_finish.log

# ECO on the routed database: repair on extracted parasitics, incremental
# routing, fill and extraction, written as a database of its own
eco: $(RESULTS_DIR)/7_eco.gds

# Clock slew is judged at the typical corner, which the ECO's session does
# not load, so a session of its own lists the clock drivers to upsize first
# Markers that the ECO's route leaves get up to three rounds of repair, each
# in a session of its own (flow/scripts/eco_round.tcl)
# Then, where setup still misses on the ECO's own extraction, a timing round
# changes thresholds and sizes alone (flow/scripts/eco_timing.tcl), with
# marker rounds after its route as well
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_round.tcl flow/scripts/eco_finish.tcl \
  flow/scripts/eco_timing.tcl

$(RESULTS_DIR)/7_eco.odb: $(RESULTS_DIR)/6_final.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(ECO_SCRIPTS) flow/scripts/report.tcl \
  flow/scripts/clock_slew.tcl
	$(call run_stage,7_clock_slew,VIEW_CORNER=typical CLOCK_SLEW_TARGET=55 SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/clock_slew.tcl)
	@grep "^Clock slew:" $(LOG_DIR)/7_clock_slew.log
	@rm -f $(LOG_DIR)/7_eco_round*.log
	$(call run_stage,7_eco,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/eco.tcl)
	@for round in 1 2 3; do \
	  test -f $(RESULTS_DIR)/7_eco_route.odb || break; \
	  grep -h "^ECO: detailed route left" $(LOG_DIR)/7_eco.log $(LOG_DIR)/7_eco_round*.log 2>/dev/null | tail -n 1; \
	  $(call run_stage,7_eco_round$$round,ECO_ROUND=$$round SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/eco_round.tcl); \
	done
	@test ! -f $(RESULTS_DIR)/7_eco_route.odb || { echo "ECO: markers left after three rounds, see $(REPORTS_DIR)/7_eco_drc.rpt"; exit 1; }
	@rm -f $(LOG_DIR)/7_eco_timing*.log
	$(call run_stage,7_eco_timing,SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/eco_timing.tcl)
	@grep "^ECO timing:" $(LOG_DIR)/7_eco_timing.log
	@for round in 1 2 3; do \
	  test -f $(RESULTS_DIR)/7_eco_route.odb || break; \
	  grep -h "^ECO: detailed route left" $(LOG_DIR)/7_eco_timing*.log | tail -n 1; \
	  $(call run_stage,7_eco_timing_round$$round,ECO_ROUND=$$round SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/eco_round.tcl); \
	done
	@test ! -f $(RESULTS_DIR)/7_eco_route.odb || { echo "ECO: markers left after the timing round's three rounds, see $(REPORTS_DIR)/7_eco_drc.rpt"; exit 1; }
	@cat $(LOG_DIR)/7_eco.log $$(ls $(LOG_DIR)/7_eco_round*.log $(LOG_DIR)/7_eco_timing*.log 2>/dev/null) | grep "^Timing"

# GDS: the DEF streamed with the cells' GDS by the installed flow's script,
# with a technology file whose LEF paths are written for this folder
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(RESULTS_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS) \
	  --reference-dir $(RESULTS_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(LOG_DIR)/6_gds.log 2>&1
	$(call run_stage,6_gds_merge,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/6_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(RESULTS_DIR)/7_eco.gds: $(RESULTS_DIR)/7_eco.odb $(BLOCK_GDS) $(RESULTS_DIR)/6_final.gds
	$(call run_stage,7_gds_merge,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/7_eco.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# One session a corner, because a session with several corners loaded gives
# every view the slow clock-to-output
$(RESULTS_DIR)/views/$(DESIGN_NAME).lef: $(FINAL_ODB) $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/views.tcl
	@mkdir -p $(RESULTS_DIR)/views
	$(call run_stage,4_views_slow,VIEW_CORNER=slow SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,4_views_typical,VIEW_CORNER=typical SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,4_views_fast,VIEW_CORNER=fast SIGNOFF_MODE=flow $(OPENROAD) flow/scripts/views.tcl)

# The partition's make starts without the variables that only the top's
# settings export. Inherited, the block variables made the partition's views
# their own prerequisite (an endless make), and the top's margins and
# utilization would stand in for the platform's defaults.
TOP_ONLY_VARS := BLOCK_DIR BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_TYPICAL_LIBS BLOCK_FAST_LIBS BLOCK_LATENCY \
  BLOCK_GDS CHANNEL_WIDTH ECO_SETUP_MARGIN KEEPOUT_SIZE MAX_UTILIZATION STRIP_HEIGHT
$(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS) &:
	env $(foreach var,$(TOP_ONLY_VARS),-u $(var)) $(MAKE) views LEVEL=pcdm_matcher

early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

# CI: model tests, the testbench with mutants, the partition through
# placement, the early checks of both levels and the floorplan check
ci:
	scripts/ci.sh

# Floorplan and scan targets of a placed level, and the same check on a
# deliberately damaged copy, which must fail
CHECK_ODB ?= $(RESULTS_DIR)/3_place.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-fault:
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(RESULTS_DIR)/floorplan_fault.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl
	CHECK_ODB=$(RESULTS_DIR)/floorplan_fault.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Own checks of what signoff does not measure, on the placed netlists
# (OWN_STAGE=place) or the flow's final ones (OWN_STAGE=final). Each -fault
# target passes only if its check fails on a deliberately bad input.
OWN_DIR := build/own
OWN_STAGE ?= place
OWN_LEVELS := $(if $(filter pcdm_top,$(LEVEL)),pcdm_top pcdm_matcher,$(LEVEL))
own_netlists = $$(for level in $(OWN_LEVELS); do scripts/own_netlist.sh $$level $(OWN_STAGE) || echo missing-$$level-netlist; done)

# must_fail TEXT, COMMAND: the command fails and prints TEXT
must_fail = mkdir -p $(OWN_DIR); ! $(2) 2>&1 | tee $(OWN_DIR)/$@.out && grep -qF -- $(1) $(OWN_DIR)/$@.out

.PHONY: own-checks check-scan check-scan-fault check-four-state check-four-state-netlist check-four-state-fault \
  check-reserve check-reserve-fault check-latency check-latency-fault check-block-latency check-block-latency-fault \
  check-cells check-cells-fault check-routed check-routed-fault

own-checks: check-scan check-four-state check-four-state-netlist check-reserve check-latency check-block-latency check-cells \
  check-routed

check-scan:
	python3 scripts/scan_shift.py $(own_netlists) --work $(OWN_DIR)/scan_$(LEVEL)_$(OWN_STAGE)

check-scan-fault:
	python3 tests/cases/scan_fault.py $$(scripts/own_netlist.sh pcdm_matcher $(OWN_STAGE)) $(OWN_DIR)/scan_fault.v
	$(call must_fail,'chain 3 no match',python3 scripts/scan_shift.py $(OWN_DIR)/scan_fault.v --work $(OWN_DIR)/scan_fault)

# The top's RTL with the ECO's patched files, when TOP_BUILD is the ECO's
RTL_REPLACE = $(if $(filter build/pcdm_top,$(TOP_BUILD)),,$(ECO_REPLACE))

check-four-state:
	python3 scripts/four_state.py $(LEVEL) $(if $(filter pcdm_top,$(LEVEL)),$(RTL_REPLACE))

check-four-state-netlist:
	python3 scripts/four_state.py $(LEVEL) $(own_netlists) --work $(OWN_DIR)/four_state_$(LEVEL)_$(OWN_STAGE)

check-four-state-fault:
	mkdir -p $(OWN_DIR)/four_state_fault
	python3 tests/cases/four_state_fault.py rtl/pcdm_input_queue.sv $(OWN_DIR)/four_state_fault/pcdm_input_queue.sv
	$(call must_fail,'UNKNOWN q_ready',python3 scripts/four_state.py pcdm_matcher \
	  --replace rtl/pcdm_input_queue.sv=$(OWN_DIR)/four_state_fault/pcdm_input_queue.sv --work $(OWN_DIR)/four_state_fault)

# The input queue's ring against the four-cycle q_ready loop, and the same
# bench on a queue whose reserve is one word short
check-reserve:
	tests/matcher/run_queue_reserve.sh

check-reserve-fault:
	$(call must_fail,'QUEUE RESERVE FAIL',RESERVE=3 tests/matcher/run_queue_reserve.sh)

check-latency:
	python3 scripts/latency.py $(RTL_REPLACE)

check-latency-fault:
	mkdir -p $(OWN_DIR)/latency_fault
	python3 tests/cases/latency_fault.py rtl/pcdm_top.sv $(OWN_DIR)/latency_fault/pcdm_top.sv
	$(call must_fail,'reads above the limit',python3 scripts/latency.py --replace rtl/pcdm_top.sv=$(OWN_DIR)/latency_fault/pcdm_top.sv \
	  --work $(OWN_DIR)/latency_fault)
	grep -qE 'min 7, max ([89]|[1-9][0-9]+) cycles' $(OWN_DIR)/$@.out

check-block-latency:
	python3 scripts/latency.py --blocks $(RTL_REPLACE)

check-block-latency-fault:
	mkdir -p $(OWN_DIR)/block_latency_fault
	python3 tests/cases/block_latency_fault.py rtl/pcdm_interleaver.sv $(OWN_DIR)/block_latency_fault/pcdm_interleaver.sv
	$(call must_fail,'MISS block 1 at 570 bits after a core reset',python3 scripts/latency.py --blocks \
	  --replace rtl/pcdm_interleaver.sv=$(OWN_DIR)/block_latency_fault/pcdm_interleaver.sv --work $(OWN_DIR)/block_latency_fault)
	grep -qF '570 bits after a core reset: block 0 76 cycles (derived 76)' $(OWN_DIR)/$@.out

TOP_SYNTH := $(if $(filter build/pcdm_top,$(TOP_BUILD)),build/pcdm_top/1_synth.v,$(TOP_BUILD)/synth/1_synth.v)

check-cells:
	python3 scripts/check_cells.py pcdm_matcher/synth=build/pcdm_matcher/1_synth.v pcdm_top/synth=$(TOP_SYNTH) \
	  $$(for level in $(OWN_LEVELS); do echo $$level=$$(scripts/own_netlist.sh $$level $(OWN_STAGE)); done)

check-cells-fault:
	python3 tests/cases/cells_fault.py build/pcdm_matcher/1_synth.v $(OWN_DIR)/cells_fault.v
	$(call must_fail,'names fakeram7_256x64',python3 scripts/check_cells.py pcdm_matcher=$(OWN_DIR)/cells_fault.v)
	grep -qF 'SLVT share 50.0% is above 32%' $(OWN_DIR)/$@.out

# The floorplan check on the routed database, which CI does not build
check-routed:
	CHECK_ROUTED=1 CHECK_ODB=$(FINAL_ODB) timeout 1800 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ROUTED_FAULT_ODB ?= $(FINAL_ODB)

check-routed-fault:
	mkdir -p $(OWN_DIR)/routed_fault
	CHECK_ODB=$(ROUTED_FAULT_ODB) FAULT_ODB=$(OWN_DIR)/routed_fault/$(LEVEL).odb \
	  openroad -no_init -no_splash -exit tests/cases/routed_fault.tcl
	$(call must_fail,'channel between u_matcher0 and u_matcher1 is 14.00 um',CHECK_ODB=$(OWN_DIR)/routed_fault/$(LEVEL).odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	grep -qF 'has wire or via on M3 in the keep-out' $(OWN_DIR)/$@.out

# Flat timing of the top with the partition's netlist and SPEF in all four
# slots, one sta session a mode and corner. The inputs are the flow's final
# netlists and single SPEF, or with FLAT_SOURCE=signoff those of the last
# signoff runs, whose SPEF paths hold {corner} for slow or fast.
FLAT_DIR ?= build/flat
FLAT_SOURCE ?= flow
ifeq ($(FLAT_SOURCE),signoff)
export FLAT_TOP_NETLIST ?= build/signoff/pcdm_top/layout/final.v
export FLAT_TOP_SPEF ?= build/signoff/pcdm_top/parasitics/{corner}.spef
export FLAT_MATCHER_NETLIST ?= build/signoff/pcdm_matcher/layout/final.v
export FLAT_MATCHER_SPEF ?= build/signoff/pcdm_matcher/parasitics/{corner}.spef
else
export FLAT_TOP_NETLIST ?= $(TOP_BUILD)/7_eco.v
export FLAT_TOP_SPEF ?= $(TOP_BUILD)/7_eco.spef
export FLAT_MATCHER_NETLIST ?= build/pcdm_matcher/7_eco.v
export FLAT_MATCHER_SPEF ?= build/pcdm_matcher/7_eco.spef
endif
export FLAT_SDC ?= flow/constraints/pcdm_top.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600

.PHONY: flat-timing flat-timing-fault

flat-timing:
	@mkdir -p $(FLAT_DIR); verdict=PASS; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_DIR)/reports timeout $(FLAT_TIMEOUT) \
	      sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1 || verdict=FAIL; \
	    grep -m 10 "^PROBLEM" $$log; \
	    grep "^FLAT $$mode $$corner" $$log || { echo "FLAT $$mode $$corner: no result, see $$log"; verdict=FAIL; }; \
	  done; \
	done; \
	echo "FLAT $$verdict"; test $$verdict = PASS

# The partition's SPEF without its q_valid net, which crosses the edge: the
# check must fail on the partly annotated nets
flat-timing-fault:
	@mkdir -p $(FLAT_DIR)/fault
	python3 tests/cases/flat_spef_fault.py $(subst {corner},slow,$(FLAT_MATCHER_SPEF)) q_valid $(FLAT_DIR)/fault/pcdm_matcher.spef
	! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(FLAT_DIR)/fault \
	  FLAT_MATCHER_SPEF=$(FLAT_DIR)/fault/pcdm_matcher.spef 2>&1 | tee $(FLAT_DIR)/fault/flat.out
	grep -qF "FLAT FAIL" $(FLAT_DIR)/fault/flat.out
	grep -qE "PROBLEM net of \S+ is partly annotated" $(FLAT_DIR)/fault/flat.out

# Floorplan pictures of both routed levels for runs/
pictures:
	klayout -zz -r scripts/layout_picture.py -rd def=build/pcdm_matcher/7_eco.def -rd width=480 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" -rd out=runs/pcdm_matcher_final.png
	klayout -zz -r scripts/layout_picture.py -rd def=build/pcdm_top/7_eco.def -rd width=1280 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) build/pcdm_matcher/views/pcdm_matcher.lef" -rd out=runs/pcdm_top_final.png

# The ECO's top with the cells that the ECO added or rewired marked
pictures-eco:
	klayout -zz -r scripts/layout_picture.py -rd def=$(ECO_DIR)/7_eco.def -rd width=1280 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) build/pcdm_matcher/views/pcdm_matcher.lef" \
	  -rd highlight=$(ECO_DIR)/eco_cells.txt \
	  -rd highlight_caption="cells that the ECO added or rewired ($$(grep -c . $(ECO_DIR)/eco_cells.txt))" \
	  -rd out=runs/pcdm_top_eco_1_2.png

# An OpenROAD script in the level's settings, for debugging
run-tcl:
	SIGNOFF_MODE=flow $(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(RESULTS_DIR)

# The top's bump feed points for sign-off's IR-drop check, from the power
# grid of its floorplan
bumps:
	$(MAKE) floorplan LEVEL=pcdm_top
	echo "read_db build/pcdm_top/2_floorplan.odb; write_def build/pcdm_top/2_floorplan.def" > build/pcdm_top/write_def.tcl
	openroad -no_init -no_splash -exit build/pcdm_top/write_def.tcl > build/pcdm_top/logs/write_def.log 2>&1
	python3 scripts/bump_sources.py build/pcdm_top/2_floorplan.def signoff/pcdm_top_bumps.toml

# Every level to GDS, the sign-off command on each and the own checks
signoff:
	scripts/signoff_all.sh

# Hand-off views of both levels for chip integration, written afresh on each
# run into build/handoff/LEVEL from the level's routed ECO database and the
# netlist, SPEF and GDS beside it (make eco first). The partition comes
# first, because the top's views, timing and IR read its hand-off views.
HANDOFF_DIR := build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_OUT := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_NAME := $(HANDOFF_OUT)/$(DESIGN_NAME)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs/$(LEVEL)
HANDOFF_SOURCE := $(basename $(FINAL_ODB))
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1
HANDOFF_BLOCK_DIR := $(HANDOFF_DIR)/pcdm_matcher
# Modes whose SDC holds the clock gates open through test_mode, which the
# timing sessions must open to OpenSTA (scripts/handoff_gates.tcl)
export HANDOFF_OPEN_GATE_MODES := shift
ifeq ($(LEVEL),pcdm_top)
HANDOFF_BLOCK_ENV := BLOCK_SLOW_LIBS=$(HANDOFF_BLOCK_DIR)/pcdm_matcher_slow.lib \
  BLOCK_TYPICAL_LIBS=$(HANDOFF_BLOCK_DIR)/pcdm_matcher_typical.lib BLOCK_FAST_LIBS=$(HANDOFF_BLOCK_DIR)/pcdm_matcher_fast.lib
HANDOFF_INPUTS := $(foreach corner,slow typical fast,$(HANDOFF_BLOCK_DIR)/pcdm_matcher_$(corner).lib) $(HANDOFF_BLOCK_DIR)/pcdm_matcher.lef \
  $(HANDOFF_BLOCK_DIR)/ir/power.txt signoff/pcdm_top_bumps.toml
HANDOFF_IR_ENV := HANDOFF_BUMPS=signoff/pcdm_top_bumps.toml HANDOFF_BLOCK_POWER=$(HANDOFF_BLOCK_DIR)/ir/power.txt
HANDOFF_FILLED := pcdm_matcher
HANDOFF_FLAT := $(HANDOFF_OUT)/timing/flat/flat.txt
HANDOFF_FAULT_PORT := in_valid
else
HANDOFF_FAULT_PORT := q_valid
endif
handoff_block_lib = $(if $(HANDOFF_BLOCK_ENV),$(HANDOFF_BLOCK_DIR)/pcdm_matcher_$(1).lib)
HANDOFF_BLOCK_LEF := $(if $(HANDOFF_BLOCK_ENV),$(HANDOFF_BLOCK_DIR)/pcdm_matcher.lef)

# handoff_step NAME, COMMAND: the command with its log and its run time
handoff_step = mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
  if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
    echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/times.txt; \
  else tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "HANDOFF $(LEVEL) $(1) FAILED, see $(HANDOFF_LOGS)/$(1).log"; exit 1; fi

# handoff_session KIND, MODE, CORNER, SDC, LOG, PREFIX: one timing session
# on the hand-off netlist and SPEF, its reports named from PREFIX. A failed
# session leaves its verdict in the log for the SDC check and the summary.
handoff_session = mkdir -p $(dir $(5) $(6)); start=$$(date +%s); \
  HANDOFF_LEVEL=$(DESIGN_NAME) HANDOFF_SDC_KIND=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) \
  HANDOFF_NETLIST=$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF_NAME)_$(3).spef HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(3))" \
  HANDOFF_BLOCK_LEF="$(HANDOFF_BLOCK_LEF)" HANDOFF_PREFIX=$(6) timeout 1800 $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(5) 2>&1; \
  echo "$(LEVEL) timing $(1) $(2) $(3): $$(( $$(date +%s) - start )) s, $$(grep -oE '(PASS|FAIL), [0-9]+ problems' $(5) || echo 'no result')"

HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib) \
  $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc)) $(HANDOFF_NAME).odb
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/handoff/$(mode)_$(corner).log)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_LOGS)/project/$(mode)_$(corner).log))

.PHONY: handoff handoff-level handoff-fault

handoff:
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR); start=$$(date +%s); verdict=PASS; \
	for level in pcdm_matcher pcdm_top; do \
	  level_start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-level LEVEL=$$level || { verdict=FAIL; break; }; \
	  echo "$$level: $$(( $$(date +%s) - level_start )) s" >> $(HANDOFF_DIR)/logs/levels.txt; \
	done; \
	if [ $$verdict = PASS ]; then \
	  manifest_start=$$(date +%s); \
	  python3 scripts/handoff_manifest.py $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/pcdm_matcher $(HANDOFF_DIR)/pcdm_top || verdict=FAIL; \
	  echo "manifest: $$(( $$(date +%s) - manifest_start )) s" >> $(HANDOFF_DIR)/logs/levels.txt; \
	fi; \
	cat $(HANDOFF_DIR)/logs/*/times.txt $(HANDOFF_DIR)/logs/levels.txt > $(HANDOFF_DIR)/times.txt 2>/dev/null; \
	cat $(HANDOFF_DIR)/logs/levels.txt; \
	echo "handoff: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/times.txt; \
	echo "HANDOFF $$verdict"; test $$verdict = PASS

# The heaviest sessions are listed first, so that they start first
handoff-level: $(HANDOFF_OUT)/summary.txt

$(HANDOFF_OUT)/summary.txt: $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_typical.lib $(HANDOFF_NAME)_fast.lib \
  $(HANDOFF_OUT)/ir/power.txt $(HANDOFF_SESSIONS) $(HANDOFF_VIEWS) $(HANDOFF_OUT)/timing/sdc_check.txt $(HANDOFF_FLAT)
	@cp $(HANDOFF_LOGS)/times.txt $(HANDOFF_OUT)/times.txt
	@python3 scripts/handoff_summary.py $(DESIGN_NAME) $(HANDOFF_OUT) $(HANDOFF_LOGS) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --views $(notdir $(HANDOFF_VIEWS))

$(HANDOFF_OUT)/inputs.txt:
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@for file in $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).v $(HANDOFF_SOURCE).spef $(HANDOFF_SOURCE).gds $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "HANDOFF $(LEVEL): missing input $$file"; exit 1; }; \
	  stat -L -c '%n %s bytes, %y' $$file; \
	done > $@.part && mv $@.part $@

# Layout, netlists and parasitics as the flow wrote them. The kit has one set
# of extraction rules, so the three corners' SPEF are one extraction, as in
# sign-off.
$(HANDOFF_NAME).odb: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,copy_odb,cp $(HANDOFF_SOURCE).odb $@)

$(HANDOFF_NAME).v: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,copy_netlist,cp $(HANDOFF_SOURCE).v $@)

$(HANDOFF_NAME)_%.spef: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,copy_spef_$*,cp $(HANDOFF_SOURCE).spef $@)

$(HANDOFF_NAME).gds: $(HANDOFF_OUT)/inputs.txt
	@mkdir -p $(HANDOFF_OUT)/reports
	@$(call handoff_step,copy_gds,cp $(HANDOFF_SOURCE).gds $@.part)
	@$(call handoff_step,check_gds,klayout -zz -r scripts/handoff_gds.py -rd gds=$@.part -rd top=$(DESIGN_NAME) \
	  -rd filled="$(HANDOFF_FILLED)" -rd out=$(HANDOFF_OUT)/reports/gds.txt)
	@mv $@.part $@

$(HANDOFF_NAME)_pg.v: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,netlist_supply,IN_ODB=$(HANDOFF_SOURCE).odb OUT_V=$@ NETLIST_SUPPLY=1 $(HANDOFF_OPENROAD) scripts/write_netlist.tcl)

# Liberty in one session a corner, the abstract LEF with the slow one
$(HANDOFF_NAME)_%.lib: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,views_$*,$(HANDOFF_BLOCK_ENV) VIEW_CORNER=$* VIEWS_DIR=$(HANDOFF_OUT) SIGNOFF_MODE=flow \
	  $(HANDOFF_OPENROAD) flow/scripts/views.tcl)

$(HANDOFF_NAME).lef: $(HANDOFF_NAME)_slow.lib
	@test -s $@

# One SDC a mode and corner: sign-off's helper picks the port delays'
# reference register in a session of one corner, and its pick differs from
# corner to corner (R36's partition: one SDC for both corners read the fast
# or the slow setup 4.1 to 4.9 ps off)
define handoff_sdc_rule
$(HANDOFF_NAME)_$(1)_$(2).sdc: $(HANDOFF_OUT)/inputs.txt
	@$$(call handoff_step,sdc_$(1)_$(2),$(HANDOFF_BLOCK_ENV) SIGNOFF_MODE=$(1) HANDOFF_SDC_CORNER=$(2) HANDOFF_SDC=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Timing with the hand-off SDC at every corner, with the project's SDC at
# the corners that the SDC check compares
define handoff_session_rules
$(HANDOFF_LOGS)/handoff/$(1)_$(2).log: $(HANDOFF_NAME)_$(1)_$(2).sdc $(HANDOFF_NAME).v $(HANDOFF_NAME)_$(2).spef
	@{ $$(call handoff_session,handoff,$(1),$(2),$(HANDOFF_NAME)_$(1)_$(2).sdc,$$@,$(HANDOFF_OUT)/timing/$(1)_$(2)); } \
	  | tee -a $(HANDOFF_LOGS)/times.txt

$(HANDOFF_LOGS)/project/$(1)_$(2).log: $(HANDOFF_NAME).v $(HANDOFF_NAME)_$(2).spef
	@{ $$(call handoff_session,project,$(1),$(2),$(SDC_FILE),$$@,$(HANDOFF_LOGS)/project/$(1)_$(2)); } \
	  | tee -a $(HANDOFF_LOGS)/times.txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session_rules,$(mode),$(corner)))))

$(HANDOFF_OUT)/timing/sdc_check.txt: $(HANDOFF_SESSIONS)
	@python3 scripts/handoff_sdc_check.py $(DESIGN_NAME) --handoff $(HANDOFF_LOGS)/handoff --project $(HANDOFF_LOGS)/project \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CHECK_CORNERS) --out $@ || true

$(HANDOFF_OUT)/ir/power.txt: $(HANDOFF_OUT)/inputs.txt
	@$(call handoff_step,ir,$(HANDOFF_BLOCK_ENV) $(HANDOFF_IR_ENV) VIEW_CORNER=typical SIGNOFF_MODE=func \
	  HANDOFF_IR_DIR=$(HANDOFF_OUT)/ir $(HANDOFF_OPENROAD) scripts/handoff_ir.tcl)

# The top's flat timing: the reports of make flat-timing when they are newer
# than both levels' netlists and SPEF, or else a run of its own
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(subst {corner},slow,$(FLAT_TOP_SPEF) $(FLAT_MATCHER_SPEF)) $(FLAT_MATCHER_NETLIST)

$(HANDOFF_OUT)/timing/flat/flat.txt: $(HANDOFF_OUT)/inputs.txt
	@mkdir -p $(@D); fresh=1; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for input in $(FLAT_INPUTS); do \
	  [ $(FLAT_DIR)/$${mode}_$$corner.log -nt $$input ] || fresh=0; \
	done; done; done; \
	if [ $$fresh = 1 ]; then \
	  cp -L $(FLAT_DIR)/*.log $(@D)/ && cp -rL $(FLAT_DIR)/reports $(@D)/ && \
	  echo "$(LEVEL) flat timing: copied from $(FLAT_DIR)" | tee -a $(HANDOFF_LOGS)/times.txt; \
	else \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(@D) FLAT_THREADS=1 > $(HANDOFF_LOGS)/flat_timing.log 2>&1; \
	  echo "$(LEVEL) flat timing: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/times.txt; \
	fi; \
	grep -h "^FLAT [a-z]* [a-z]*: setup" $(@D)/*.log > $@.part && \
	  test $$(wc -l < $@.part) -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) && mv $@.part $@

# The SDC check on a hand-off SDC with one port's maximum input delay moved
# by 450 ps, against the project SDC's sessions of the last make handoff:
# the check must fail
HANDOFF_FAULT_DIR := build/handoff_fault/$(LEVEL)

handoff-fault:
	@rm -rf $(HANDOFF_FAULT_DIR); mkdir -p $(HANDOFF_FAULT_DIR)
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  python3 tests/cases/handoff_sdc_fault.py $(HANDOFF_NAME)_func_$$corner.sdc $(HANDOFF_FAULT_PORT) 450 \
	    $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME)_func_$$corner.sdc || exit 1; \
	done
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  ( $(call handoff_session,handoff,func,$$corner,$(HANDOFF_FAULT_DIR)/$(DESIGN_NAME)_func_$$corner.sdc,$(HANDOFF_FAULT_DIR)/func_$$corner.log,$(HANDOFF_FAULT_DIR)/func_$$corner) ) & \
	done; wait
	! python3 scripts/handoff_sdc_check.py $(DESIGN_NAME) --handoff $(HANDOFF_FAULT_DIR) --project $(HANDOFF_LOGS)/project \
	  --modes func --corners $(HANDOFF_CHECK_CORNERS) | tee $(HANDOFF_FAULT_DIR)/check.out
	grep -qF "HANDOFF SDC $(DESIGN_NAME): FAIL" $(HANDOFF_FAULT_DIR)/check.out
	grep -qE "PROBLEM func slow setup WNS differs by -[0-9.]+ ps" $(HANDOFF_FAULT_DIR)/check.out

# Release 1.2: the in-use fix and the answer fix in one ECO on the routed top
# of release 1.0. The patches in eco/ go, in order, on a copy of rtl/ and
# tb/, whose synthesis is the reference for equivalence. eco/inuse.tcl edits
# 1.0's routed top by name, with eco/answer.tcl as its further edits. Run
# with LEVEL=pcdm_top (make eco-release does).
ECO_DIR := build/eco_1_2
ECO_RTL_PATCHES := eco/inuse_rtl.patch eco/answer_rtl.patch
ECO_TB_PATCHES := eco/inuse_tb.patch eco/answer_tb.patch
ECO_EDITS := eco/answer.tcl
ECO_CHANGED := $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_RTL_PATCHES)))
ECO_REPLACE := $(foreach file,$(ECO_CHANGED),--replace $(file)=$(ECO_DIR)/src/$(file))
ECO_LOGS := $(ECO_DIR)/logs
ECO_ENV := RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports SIGNOFF_MODE=flow

.PHONY: eco-release eco-release-build eco-bench-single-block eco-bench-single-block-released \
  eco-bench-reset-in-access eco-bench-reset-in-access-released

eco-release:
	$(MAKE) eco views LEVEL=pcdm_matcher
	$(MAKE) eco LEVEL=pcdm_top
	$(MAKE) eco-release-build LEVEL=pcdm_top

eco-release-build: $(ECO_DIR)/7_eco.gds $(ECO_DIR)/start_goals.toml

# Slack goals of the ECO's configuration: sign-off's slack check of the 1.0
# configuration on the start database, whichever of 1.0's two layouts the
# rebuild gave (the 1.0 flow does not repeat exactly)
$(ECO_DIR)/start_goals.toml: build/pcdm_top/7_eco.odb signoff/pcdm_top.toml flow/constraints/pcdm_top.sdc \
  eco/inuse_start_goals.py
	@mkdir -p $(ECO_LOGS)
	signoff run signoff/pcdm_top.toml --only slack --out $(ECO_DIR)/start_signoff -j 4 \
	  > $(ECO_LOGS)/start_signoff.log 2>&1 || { tail -n 20 $(ECO_LOGS)/start_signoff.log; exit 1; }
	python3 eco/inuse_start_goals.py $(ECO_DIR)/start_signoff/report.json $@

$(ECO_DIR)/src/stamp: $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis reads only the RTL, so a change to the bench's patch leaves it be
$(ECO_DIR)/synth/1_synth.v: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES) flow/scripts/synth.tcl flow/pcdm_top.mk \
  flow/platform.mk | $(ECO_DIR)/src/stamp
	@mkdir -p $(ECO_DIR)/synth/reports $(ECO_LOGS)
	RESULTS_DIR=$(ECO_DIR)/synth REPORTS_DIR=$(ECO_DIR)/synth/reports \
	  VERILOG_FILES="$(patsubst rtl/%,$(ECO_DIR)/src/rtl/%,$(wildcard rtl/*.sv))" \
	  yosys -c flow/scripts/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 || { tail -n 30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -m1 " cells$$" $(ECO_DIR)/synth/reports/synth_stat.txt

$(ECO_DIR)/difference.txt: build/pcdm_top/1_synth.v $(ECO_DIR)/synth/1_synth.v eco/inuse_difference.py
	python3 eco/inuse_difference.py build/pcdm_top/1_synth.v $(ECO_DIR)/synth/1_synth.v $@

# The ECO, then up to three rounds of repair at markers that its route
# leaves: the 1.0 ECO's first round, which frees the marked nets, then the
# ECO's own rounds, which move only its own cells (the 1.0 ECO's second
# round moves old cells too)
$(ECO_DIR)/7_eco.odb: build/pcdm_top/7_eco.odb $(ECO_DIR)/difference.txt eco/inuse.tcl $(ECO_EDITS) eco/inuse_round.tcl \
  $(FLOW_SCRIPTS) flow/scripts/eco_route.tcl flow/scripts/eco_round.tcl flow/scripts/eco_finish.tcl flow/scripts/report.tcl
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	@rm -f $(ECO_DIR)/7_eco_route.odb $(ECO_LOGS)/eco_round*.log
	$(ECO_ENV) ECO_START=build/pcdm_top/7_eco.odb ECO_DIFFERENCE=$(ECO_DIR)/difference.txt ECO_EDITS="$(ECO_EDITS)" \
	  $(OPENROAD) eco/inuse.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -E "^(ECO start|ECO:|Timing)" $(ECO_LOGS)/eco.log | grep -v "on clock leaf\|shifts into"
	@for round in 1 2 3; do \
	  test -f $(ECO_DIR)/7_eco_route.odb || break; \
	  script=$$([ $$round = 1 ] && echo flow/scripts/eco_round.tcl || echo eco/inuse_round.tcl); \
	  $(ECO_ENV) ECO_ROUND=$$round $(OPENROAD) $$script > $(ECO_LOGS)/eco_round$$round.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/eco_round$$round.log; exit 1; }; \
	  grep "^ECO" $(ECO_LOGS)/eco_round$$round.log; \
	done
	@test ! -f $(ECO_DIR)/7_eco_route.odb || { echo "ECO: markers left after three rounds"; rm -f $@; exit 1; }
	@test -s $@

# The timing stage rewrites the routed database in place, and a failure
# leaves the routed one. Setup margin 20 ps, or the start's setup plus 1 ps;
# hold floor the start's worst hold plus 1 ps (both from start_goals)
$(ECO_DIR)/timing.done: $(ECO_DIR)/7_eco.odb eco/inuse_timing.tcl $(ECO_DIR)/start_goals.toml
	$(ECO_ENV) ECO_INUSE_SETUP_MARGIN=20 ECO_INUSE_HOLD_MARGIN=1 ECO_INUSE_START_GOALS=$(ECO_DIR)/start_goals.toml \
	  $(OPENROAD) eco/inuse_timing.tcl > $(ECO_LOGS)/eco_timing.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/eco_timing.log; exit 1; }
	@grep -E "^(ECO timing|Timing)" $(ECO_LOGS)/eco_timing.log
	touch $@

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/timing.done $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS) \
	  --reference-dir $(ECO_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(ECO_LOGS)/gds_tech.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_DIR)/7_eco.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_LOGS)/gds_merge.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds_merge.log; exit 1; }

# Bench runs of the patched bench: on the patched RTL, where they must pass,
# and on 1.0's RTL, where they must find the fault (single_block the in-use
# fault, reset_in_access the answer taken in a core reset)
ECO_BENCH_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/pcdm_top.json'))['files']))")

# eco_bench SOURCES, FOLDER, TEST
define eco_bench
	rm -rf $(2); mkdir -p $(2)
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -O2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module pcdm_top_tb -Mdir $(2) -o bench \
	  $(foreach file,$(ECO_BENCH_FILES),$(1)/$(file)) $(1)/rtl/models/fakeram7_128x64.sv tests/models/ICGx1_ASAP7_75t_R.v \
	  $(ECO_DIR)/src/tb/pcdm_reference_pkg.sv $(ECO_DIR)/src/tb/pcdm_top_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; exit 1; }
	timeout 600 $(2)/bench +test=$(3) +period_ns=1.0 > $(2)/$(3).log 2>&1; \
	  grep -E "taken|reached|reset in access|^BENCH" $(2)/$(3).log | tail -n 20
endef

eco-bench-single-block: $(ECO_DIR)/src/stamp
	$(call eco_bench,$(ECO_DIR)/src,$(ECO_DIR)/bench_single_block,single_block)
	test "$$(grep '^BENCH' $(ECO_DIR)/bench_single_block/single_block.log | tail -n 1)" = "BENCH PASS"

eco-bench-single-block-released: $(ECO_DIR)/src/stamp
	$(call eco_bench,.,$(ECO_DIR)/bench_single_block_released,single_block)
	grep -q "^BENCH FAIL" $(ECO_DIR)/bench_single_block_released/single_block.log

eco-bench-reset-in-access: $(ECO_DIR)/src/stamp
	$(call eco_bench,$(ECO_DIR)/src,$(ECO_DIR)/bench_reset_in_access,reset_in_access)
	test "$$(grep '^BENCH' $(ECO_DIR)/bench_reset_in_access/reset_in_access.log | tail -n 1)" = "BENCH PASS"

eco-bench-reset-in-access-released: $(ECO_DIR)/src/stamp
	$(call eco_bench,.,$(ECO_DIR)/bench_reset_in_access_released,reset_in_access)
	grep -q "^BENCH FAIL" $(ECO_DIR)/bench_reset_in_access_released/reset_in_access.log
