# install locations on this kind of machine, used where the environment does not give them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM

# libraries: SS, LVT first (flops, clock buffers), then SLVT, then the SRAM
VT_TAGS = LVT SLVT
LIB_GROUPS = AO INVBUF OA SIMPLE SEQ
CELL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(NLDM_DIR)/fakeregfile_64x64.lib
FAST_CELL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*)))
TYPICAL_CELL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# the layout repeats exactly at a fixed thread count, and its figures were made at this one
THREADS ?= 8

# synthesis
SYNTH_EXE = gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)

# layout: OpenROAD commands, run by the router
PNR_EXE = laypnr
PNR = $(PNR_EXE) -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell $(PNR_EXE) --version)

# the router's own settings, sourced by the stages from the clock tree on
ROUTER_SETUP = tools/router_setup.tcl
export ROUTER_SETUP

# the router's own per-net layer range, which holds each bus to its pair
BUS_ROUTING = tools/bus_routing.tcl
export BUS_ROUTING

# the same ranges read back from a database, for the ECO stage, whose session reads the DEF
NET_RANGES = tools/net_ranges.tcl

# the drop estimate in the router's own grid analysis, which feeds each M4 supply stripe of a macro alone
IR_STRIPES_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# pictures: the router draws none
OPENROAD_EXE = openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_splash -threads $(THREADS)

# equivalence
EQUIV_EXE = eqcheck
EQUIV = bash tools/equiv.sh
SYNTH_REF = $(SYNTH_EXE) ref

# GDS: the cells' layout merged with the routed DEF by KLayout's Python module
GDS_MERGE = $(PYTHON_EXE)

# the final layout's small picture, drawn by the same module
LAYOUT_DRAW = $(PYTHON_EXE)

SIGNOFF = signoff

# a check run stops at a name that matches nothing, and at anything else the router would guess or drop
PNR_STRICT = CHECK_SCRIPT=$(1) $(PNR_EXE) --no-guess -exit -no_splash -threads $(THREADS) tools/strict_run.tcl

# simulation in four states: $(call SIM_RUN,top,include folder,files)
SIM_EXE = poppy
SIM_RUN = $(SIM_EXE) sim --threads $(THREADS) --top $(1) $(if $(2),-I $(2)) $(3)
