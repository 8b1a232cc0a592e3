# ASAP7 views, read at run time from the installed flow

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SITE := asap7sc7p5t

# Threshold flavours, the first gives flops, ties and taps
VT_LIST ?= L R
PRIMARY_VT := $(firstword $(VT_LIST))

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_files = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS := $(call lib_files,SS)
export TYPICAL_LIBS := $(call lib_files,TT)
export FAST_LIBS := $(call lib_files,FF)
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib

# The SRAM has one typical view, used at every corner with a wider derate
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib

export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TIE_HI := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIE_LO := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# DFFHQx4 and the low-active flops have no scan twin. The fractional drives
# crowd the pins, and scan flops and clock gates are placed only by the flow
# or the RTL wrappers.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRH* DHL* DLL*

# Clock tree: BUFx12 from the root, the flops' flavour
export CTS_ROOT_BUF := BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_BUF_LIST := BUFx12_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT)
export SETUP_MARGIN ?= 0
# Setup repair is bounded in passes and area while the clock tree's skew is
# far from closed, because unbounded repair only grows the cells
export REPAIR_PASSES ?= 5
export MAX_UTILIZATION ?= 58
# A partition's hold reads 4 to 6 ps worse in flat timing than alone
export HOLD_MARGIN ?= 10
# The ECO on the routed database repairs with small margins of its own
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
# The ECO moves a port register whose clock arrives further than this from
# the port registers' mean, in ps, when a level lists its bus ports. The
# ECO reads the late registers further off the mean than sign-off does
# (76.4 ps on R26 where sign-off read 67.4 on R25, which has the same tree),
# and at 35 ps it moved 40 of 338 registers, most to gain a picosecond.
export PORT_SKEW_TARGET ?= 45

# Routing: signals from M2, the clock from M4
export MIN_ROUTING_LAYER := M2
export MIN_CLOCK_LAYER := M4
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.map
export CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
