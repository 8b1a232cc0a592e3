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

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED = TIMEFORMAT="$(LEVEL) $@: %0R s"; time

# run_stage LOG, COMMAND: log the command, show the tail on failure
run_stage = mkdir -p $(LOG_DIR) $(REPORTS_DIR); $(TIMED) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }

FLOW_SCRIPTS := flow/scripts/load.tcl flow/$(LEVEL).mk flow/platform.mk

.PHONY: synth floorplan global_place place cts grt route finish gds views early ci check-floorplan check-floorplan-fault run-tcl clean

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

# GDS: the DEF streamed with the cells' GDS by the installed flow's script,
# with a technology file whose LEF paths are written for this folder
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(RESULTS_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS) \
	  --reference-dir $(RESULTS_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(LOG_DIR)/6_gds.log 2>&1
	$(call run_stage,6_gds_merge,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/6_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# One session a corner, because a session with several corners loaded gives
# every view the slow clock-to-output
$(RESULTS_DIR)/views/$(DESIGN_NAME).lef: $(RESULTS_DIR)/6_final.odb $(SDC_FILE) $(FLOW_SCRIPTS) flow/scripts/views.tcl
	@mkdir -p $(RESULTS_DIR)/views
	$(call run_stage,4_views_slow,VIEW_CORNER=slow SIGNOFF_MODE=func $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,4_views_typical,VIEW_CORNER=typical SIGNOFF_MODE=func $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,4_views_fast,VIEW_CORNER=fast SIGNOFF_MODE=func $(OPENROAD) flow/scripts/views.tcl)

$(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS) &:
	$(MAKE) views LEVEL=pcdm_matcher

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

# An OpenROAD script in the level's settings, for debugging
run-tcl:
	SIGNOFF_MODE=flow $(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(RESULTS_DIR)
