# the layout: release 1.5's outline (release), or the compact derivative of release 1.6 (compact), laid out from
# release 1.5's synthesized netlist in a build folder of its own and judged by configurations of its own
LAYOUT ?= release
export LAYOUT
RELEASE_CUT = outline/release_1_4.def
ifeq ($(LAYOUT),release)
BUILD ?= build
SYNTH_BUILD ?= $(BUILD)
CONFIG = pungwe_seq
OUTLINE_CUT = $(RELEASE_CUT)
else ifeq ($(LAYOUT),compact)
BUILD ?= build/compact
SYNTH_BUILD ?= build
CONFIG = pungwe_seq_compact
OUTLINE_CUT = outline/compact.def
else
$(error LAYOUT is release or compact, not $(LAYOUT))
endif
DESIGN_JSON ?= design.json
# the bench's clock, taken from the design description: the bench falls back to 1.176 ns without it
BENCH_PERIOD = +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
TOP = pungwe_seq
ORDER_DEPTH ?= 8

include tools/flow.mk

RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FUNC_SDC = constraints/pungwe_seq_func.sdc
SHIFT_SDC = constraints/pungwe_seq_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/pungwe_seq_common.sdc

SYNTH_DIR = $(SYNTH_BUILD)/synth
FLOW_DIR = $(BUILD)/flow
REPORT_DIR = $(BUILD)/reports
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps
LIB_DIR = $(BUILD)/lib
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED = $(FLOW_DIR)/3_4_detail
PICTURE_PNG = $(BUILD)/$(TOP).png

LIB_FILES = $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),$(LIB_DIR)/$(notdir $(lib:.gz=)))
FAST_LIB_FILES = $(foreach lib,$(FAST_CELL_LIBS) $(MACRO_LIBS),$(LIB_DIR)/$(notdir $(lib:.gz=)))
TYPICAL_LIB_FILES = $(foreach lib,$(TYPICAL_CELL_LIBS) $(MACRO_LIBS),$(LIB_DIR)/$(notdir $(lib:.gz=)))

# flops without a scan twin, asynchronous flops and latches are barred, and scan flops come only from the swap.
# the platform's thin cells are barred to ease congestion. flops and clock gates stay LVT, and no RVT library is read
DONT_USE_CELLS = *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* \
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* \
    SDFHx*_ASAP7_75t_* SDFLx*_ASAP7_75t_* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES NETLIST DONT_USE_CELLS
export CELL_GDS KLAYOUT_TECH BLACK_BOX_CELLS
export DESIGN_TOP = $(TOP)
export SDC_FILE = $(FUNC_SDC)

.PHONY: all synth floorplan place early check-floorplan check-floorplan-selftest picture model ci-flow equiv tool-check FORCE
.PHONY: cts route gds final layout-picture signoff slack clock-report clock-spread vt-share bus-plan bus-plan-selftest
.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest own-checks handoff handoff-check handoff-selftest
.PHONY: scan-enable-report scan-enable-selftest hold-buffers bench-selftest cell-attribution cell-attribution-selftest
.PHONY: handoff-open test-top test-top-selftest
.PHONY: gate-enables gate-enables-selftest ir-bound ir-bound-selftest spare-check spare-check-selftest port-hold
.PHONY: ir-stripes ir-stripes-selftest
.DELETE_ON_ERROR:

all: place picture check-floorplan final layout-picture handoff

# a stamp holds the digest of its inputs and is rewritten only when that changes,
# so a fresh checkout over an old build folder redoes only what really changed
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$$$new; \
	if cmp -s $$$$new $@; then rm $$$$new; else mv $$$$new $@; fi
endef

# libraries, unpacked for every tool
$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
synth: $(NETLIST)

SYNTH_STAMP = $(SYNTH_BUILD)/stamps/synth.sum

$(SYNTH_STAMP): FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) ORDER_DEPTH=$(ORDER_DEPTH) $(DONT_USE_CELLS))

$(NETLIST): $(SYNTH_STAMP) | $(LIB_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(TOP) $(ORDER_DEPTH) $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) $(LIB_FILES) -- $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_count.txt

# layout stages: each reads the database of the one before and writes its own; a fourth argument names
# further inputs, such as the libraries of other corners
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(SDC_FILES)

define stage
$(STAMP_DIR)/$(1).sum: $(2) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(FLOW_COMMON) $(4),$$(PNR_VERSION) $$(PNR) $$(LIB_FILES) $$(DONT_USE_CELLS))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(STAMP_DIR)/$(1).sum | $$(LIB_FILES)
	@mkdir -p $(FLOW_DIR) $(LOG_DIR) $(REPORT_DIR)
	INPUT_DB=$(2) OUTPUT_DB=$(FLOW_DIR)/$(1).odb OUTPUT_DEF=$(FLOW_DIR)/$(1).def REPORT_DIR=$(REPORT_DIR) \
	    $$(PNR) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,2_1_floorplan,$(NETLIST),floorplan))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_pins,$(FLOW_DIR)/2_2_macros.odb,pins))
$(eval $(call stage,2_4_taps,$(FLOW_DIR)/2_3_pins.odb,taps))
$(eval $(call stage,2_5_pdn,$(FLOW_DIR)/2_4_taps.odb,pdn))
$(eval $(call stage,3_1_scan,$(FLOW_DIR)/2_5_pdn.odb,scan_swap))
$(eval $(call stage,3_2_global,$(FLOW_DIR)/3_1_scan.odb,place,flow/stations.tcl))
$(eval $(call stage,3_3_stitch,$(FLOW_DIR)/3_2_global.odb,stitch,flow/scan_ports.tcl))
$(eval $(call stage,3_4_detail,$(FLOW_DIR)/3_3_stitch.odb,detail))

# clock tree, repair and routing, timed at SS and FF
CORNER_INPUTS = flow/corners.tcl flow/hold_repair.tcl $(FAST_LIB_FILES) $(ROUTER_SETUP)
ROUTED = $(FLOW_DIR)/5_3_eco
ROUTED_PNG = $(BUILD)/$(TOP)_routed.png
CONGESTION_PNG = $(BUILD)/$(TOP)_congestion.png
FINAL = $(FLOW_DIR)/final
LAYOUT_PNG = $(BUILD)/layout.png

# the SRAM has no layout in the kit, so it stays a black box in the GDS
BLACK_BOX_CELLS = fakeregfile_64x64

$(eval $(call stage,4_1_cts,$(PLACED).odb,cts,$(ROUTER_SETUP) flow/scan_ports.tcl))
$(eval $(call stage,4_2_repair,$(FLOW_DIR)/4_1_cts.odb,repair,$(CORNER_INPUTS)))
$(eval $(call stage,5_1_groute,$(FLOW_DIR)/4_2_repair.odb,groute,$(CORNER_INPUTS) $(BUS_ROUTING)))
$(eval $(call stage,5_2_droute,$(FLOW_DIR)/5_1_groute.odb,droute,$(CORNER_INPUTS)))
$(eval $(call stage,5_3_eco,$(FLOW_DIR)/5_2_droute.odb,eco,$(CORNER_INPUTS)))
$(eval $(call stage,final,$(ROUTED).odb,finish))

floorplan: $(FLOW_DIR)/2_5_pdn.odb

place: $(PLACED).odb $(PICTURE_PNG)

picture: $(PICTURE_PNG)

$(PICTURE_PNG): $(PLACED).def flow/picture.tcl
	INPUT_DEF=$(PLACED).def OUTPUT_PNG=$@ $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

cts: $(FLOW_DIR)/4_1_cts.odb

route: $(ROUTED).odb $(ROUTED_PNG) $(CONGESTION_PNG)

final: $(FINAL).def $(FINAL).gds

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/gds.py
	INPUT_DEF=$(FINAL).def OUTPUT_GDS=$@ $(GDS_MERGE) flow/gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# the final layout for the README: cells by kind and the macros, without wires
layout-picture: $(LAYOUT_PNG)

$(LAYOUT_PNG): $(FINAL).def flow/layout_picture.py
	INPUT_DEF=$(FINAL).def OUTPUT_PNG=$@ $(LAYOUT_DRAW) flow/layout_picture.py > $(LOG_DIR)/layout_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }

# the same small picture of the placed layout, for trial records
PLACED_LAYOUT_PNG = $(BUILD)/placed_layout.png
.PHONY: placed-picture
placed-picture: $(PLACED_LAYOUT_PNG)

$(PLACED_LAYOUT_PNG): $(PLACED).def flow/layout_picture.py
	INPUT_DEF=$(PLACED).def OUTPUT_PNG=$@ $(LAYOUT_DRAW) flow/layout_picture.py > $(LOG_DIR)/placed_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/placed_picture.log; exit 1; }

$(ROUTED_PNG): $(ROUTED).def flow/picture.tcl
	INPUT_DEF=$(ROUTED).def OUTPUT_PNG=$@ $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }

$(CONGESTION_PNG): $(FLOW_DIR)/5_1_groute.def flow/congestion_picture.tcl flow/settings.tcl
	INPUT_DEF=$(FLOW_DIR)/5_1_groute.def OUTPUT_PNG=$@ $(PICTURE) flow/congestion_picture.tcl > $(LOG_DIR)/congestion_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/congestion_picture.log; exit 1; }

# spares that a change puts to use: a file of their instance names, which every check that leaves the other spares
# out counts as design cells. Empty, the default, leaves every spare out, as release 1.3 does
SPARES_USED ?=
export SPARES_USED
SPARES_USED_OPTION = $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# own measures of the tree and of the threshold voltages, on the latest database unless told
REPORT_DB ?= $(FINAL).odb

clock-report: $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	INPUT_DB=$(REPORT_DB) SDC_FILE=$(FUNC_SDC) $(PNR) scripts/clock_report.tcl

# register arrival at SS by clock-gate branch, and the path to the latest sinks stage by stage; TRACE_SINKS names
# clock pins to trace instead, so that two databases can be compared
clock-spread: | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	INPUT_DB=$(REPORT_DB) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(REPORT_DIR)/clock_branches.csv $(PNR) scripts/clock_gate_spread.tcl \
	    > $(LOG_DIR)/clock_spread.log 2>&1 || { tail -20 $(LOG_DIR)/clock_spread.log; exit 1; }
	grep -v -e '^\[' -e '^read ' $(LOG_DIR)/clock_spread.log | tee $(REPORT_DIR)/clock_spread.txt

vt-share: | $(LIB_FILES)
	INPUT_DB=$(REPORT_DB) $(PNR) scripts/vt_share.tcl

# static drop of each rail at the typical corner with every macro port clocked in every cycle, the standard cells
# taking their power from a sign-off run's table; MACRO_POWER=workload gives the macros the table's power instead.
# MACRO_LIMIT_MW replaces the limits' 1.2 mW a macro, such as 1.41 for that share scaled from 850 MHz to 1 GHz.
# It runs in OpenROAD on the DEF, as the sign-off's drop check does. The router's own grid analysis gives each supply
# stripe of a macro an even share of its current and reports the worst stripe, which read the macros of the r20
# workload 1.65 (VDD) and 1.98 (VSS) times as high
INSTANCE_POWER ?= $(BUILD)/signoff/$(CONFIG)/power/instances.tsv
LIMITS_FILE = signoff/$(TOP).limits.toml
MACRO_POWER ?= bound
MACRO_LIMIT_MW ?=
REPORT_DEF ?= $(FINAL).def
RC_FILE ?= $(PLATFORM_DIR)/setRC.tcl
IR_REPORT = $(REPORT_DIR)/ir_$(MACRO_POWER)$(if $(MACRO_LIMIT_MW),_$(MACRO_LIMIT_MW)mW)

# $(1) power table, $(2) limits, $(3) macro power, $(4) report file without its extension, $(5) wire values if not
# RC_FILE, $(6) each macro's share in mW if not the limits', $(7) the program that runs the script if not OpenROAD
ir_run = rm -f $(4).txt && INPUT_DEF=$(REPORT_DEF) SDC_FILE=$(FUNC_SDC) RC_FILE=$(or $(5),$(RC_FILE)) INSTANCE_POWER=$(1) \
    LIMITS_FILE=$(2) MACRO_POWER=$(3) MACRO_LIMIT_MW=$(6) VOLTAGE_DIR=$(4) REPORT_FILE=$(4).txt \
    $(or $(7),$(OPENROAD_EXE) -exit -no_splash -threads $(THREADS)) scripts/ir_bound.tcl > $(4).log 2>&1

# the share of the drop that the SoC's grid leaves each layout's block at the bound with the limits' macro power
# (DR-22, DR-29)
DROP_BAR_MV ?= $(if $(filter compact,$(LAYOUT)),VDD 13.8 VSS 14.3,VDD 15.0 VSS 15.4)
ir_bar = $(if $(and $(filter bound,$(MACRO_POWER)),$(if $(MACRO_LIMIT_MW),,bar)),$(DROP_BAR_MV))

ir-bound: $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR)
	@status=0; export DROP_BAR_MV="$(ir_bar)"; \
	$(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),$(MACRO_POWER),$(IR_REPORT),,$(MACRO_LIMIT_MW)) || status=1; \
	sed -n '/^layout:/,/^power:/p;/^macro internal/p' $(IR_REPORT).log; \
	if test -f $(IR_REPORT).txt; then cat $(IR_REPORT).txt; \
	else tail -n 20 $(IR_REPORT).log; fi; \
	exit $$status

# the workload's power must pass; with twenty times the limits' share for each macro, in the limits or by
# MACRO_LIMIT_MW, with one macro missing from the table, with a line of it cut short, with a share that is no number
# and with no resistance for the M4 to M5 cuts, the check must fail
IR_SELFTEST_DIR = $(BUILD)/selftest/ir_bound

ir-bound-selftest: $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	rm -rf $(IR_SELFTEST_DIR)
	mkdir -p $(IR_SELFTEST_DIR)
	$(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_SELFTEST_DIR)/workload) \
	    || { tail -n 20 $(IR_SELFTEST_DIR)/workload.log; exit 1; }
	tail -n 1 $(IR_SELFTEST_DIR)/workload.txt | grep -x '2 passed, 0 failed'
	sed 's/^\(macro_mw\.fakeregfile_64x64 = \)1\.2$$/\124.0/' $(LIMITS_FILE) > $(IR_SELFTEST_DIR)/heavy.limits.toml
	diff $(LIMITS_FILE) $(IR_SELFTEST_DIR)/heavy.limits.toml | grep -x '> macro_mw.fakeregfile_64x64 = 24.0'
	grep -v '^u_iq\.bank\[0\]\.half\[1\]\.memory\.macro_cell	' $(INSTANCE_POWER) > $(IR_SELFTEST_DIR)/missing.tsv
	test $$(( $$(wc -l < $(INSTANCE_POWER)) - $$(wc -l < $(IR_SELFTEST_DIR)/missing.tsv) )) = 1
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { NF = 5 } 1' $(INSTANCE_POWER) > $(IR_SELFTEST_DIR)/short.tsv
	diff $(INSTANCE_POWER) $(IR_SELFTEST_DIR)/short.tsv | grep -c '^[<>]' | grep -qx 2
	grep -v '^set_layer_rc -via V4 ' $(RC_FILE) > $(IR_SELFTEST_DIR)/no_v4.tcl
	test $$(( $$(wc -l < $(RC_FILE)) - $$(wc -l < $(IR_SELFTEST_DIR)/no_v4.tcl) )) = 1
	if $(call ir_run,$(INSTANCE_POWER),$(IR_SELFTEST_DIR)/heavy.limits.toml,workload,$(IR_SELFTEST_DIR)/heavy); then \
	    echo "the drop check passed the workload with 24 mW added for each macro"; exit 1; fi
	grep '^FAIL' $(IR_SELFTEST_DIR)/heavy.txt
	tail -n 1 $(IR_SELFTEST_DIR)/heavy.txt | grep -x '[0-9]* passed, [1-9][0-9]* failed'
	if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_SELFTEST_DIR)/heavy_share,,24.0); then \
	    echo "the drop check passed the workload with MACRO_LIMIT_MW=24.0"; exit 1; fi
	grep -x 'macro share: 24.000 mW a macro from MACRO_LIMIT_MW' $(IR_SELFTEST_DIR)/heavy_share.log
	tail -n 1 $(IR_SELFTEST_DIR)/heavy_share.txt | grep -x '[0-9]* passed, [1-9][0-9]* failed'
	if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),bound,$(IR_SELFTEST_DIR)/bad_share,,1.41mW); then \
	    echo "the drop check passed with MACRO_LIMIT_MW=1.41mW"; exit 1; fi
	test ! -f $(IR_SELFTEST_DIR)/bad_share.txt
	grep 'MACRO_LIMIT_MW is no power in mW: 1.41mW' $(IR_SELFTEST_DIR)/bad_share.log
	@for case in 'missing:has no power entry' 'short:line 1000: 5 fields'; do \
	    name=$${case%%:*}; \
	    if $(call ir_run,$(IR_SELFTEST_DIR)/$$name.tsv,$(LIMITS_FILE),bound,$(IR_SELFTEST_DIR)/$$name); then \
	        echo "the drop check passed the $$name table"; exit 1; fi; \
	    test ! -f $(IR_SELFTEST_DIR)/$$name.txt; \
	    grep "$${case#*:}" $(IR_SELFTEST_DIR)/$$name.log || { tail -n 20 $(IR_SELFTEST_DIR)/$$name.log; exit 1; }; \
	done
	@if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_SELFTEST_DIR)/no_v4,$(IR_SELFTEST_DIR)/no_v4.tcl); then \
	    echo "the drop check passed with no resistance for V4"; exit 1; fi
	test ! -f $(IR_SELFTEST_DIR)/no_v4.txt
	grep 'no resistance for V4' $(IR_SELFTEST_DIR)/no_v4.log || { tail -n 20 $(IR_SELFTEST_DIR)/no_v4.log; exit 1; }
	@export DROP_BAR_MV='VDD 1.0 VSS 1.0'; if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),bound,$(IR_SELFTEST_DIR)/bar); then \
	    echo "the drop check passed a bar of 1 mV"; exit 1; fi
	grep '^FAIL VDD: worst drop .* at most 1.00 mV' $(IR_SELFTEST_DIR)/bar.txt
	@echo "the drop check failed on the heavy macros, on both bad tables, on a bad share, without a cut resistance and under a bar of 1 mV, as it must"

# the same estimate in the router's own grid analysis, which gives each M4 supply stripe of a macro an even share of
# its current with no tie between the stripes, under the same limit and bars. STRAP_DROP adds, for every macro, the
# part of its drop that falls along its own M5 strap, from the current of each piece of the strap
IR_STRIPES_REPORT = $(REPORT_DIR)/ir_stripes_$(MACRO_POWER)$(if $(MACRO_LIMIT_MW),_$(MACRO_LIMIT_MW)mW)

ir-stripes ir-stripes-selftest: export STRAP_DROP = 1

ir-stripes: $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR)
	@status=0; export DROP_BAR_MV="$(ir_bar)"; \
	$(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),$(MACRO_POWER),$(IR_STRIPES_REPORT),,$(MACRO_LIMIT_MW),$(IR_STRIPES_RUN)) \
	    || status=1; \
	sed -n '/^layout:/,/^power:/p;/^macro internal/p' $(IR_STRIPES_REPORT).log; \
	if test -f $(IR_STRIPES_REPORT).txt; then cat $(IR_STRIPES_REPORT).txt; \
	else tail -n 20 $(IR_STRIPES_REPORT).log; fi; \
	exit $$status

# the router's run must pass the workload, and fail with twenty times the limits' share for each macro and under a
# bar of 1 mV; with M5 at twice its resistance the drop along the worst macro's strap must double. The bad tables,
# shares and resistances of ir-bound-selftest stop the same script before its analysis
IR_STRIPES_SELFTEST_DIR = $(BUILD)/selftest/ir_stripes

ir-stripes-selftest: $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	rm -rf $(IR_STRIPES_SELFTEST_DIR)
	mkdir -p $(IR_STRIPES_SELFTEST_DIR)
	$(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_STRIPES_SELFTEST_DIR)/workload,,,$(IR_STRIPES_RUN)) \
	    || { tail -n 20 $(IR_STRIPES_SELFTEST_DIR)/workload.log; exit 1; }
	tail -n 1 $(IR_STRIPES_SELFTEST_DIR)/workload.txt | grep -x '2 passed, 0 failed'
	grep -c '^V[DS][DS]: worst macro .* along its M5 strap' $(IR_STRIPES_SELFTEST_DIR)/workload.txt | grep -qx 2
	if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_STRIPES_SELFTEST_DIR)/heavy_share,,24.0,$(IR_STRIPES_RUN)); then \
	    echo "the router's drop check passed the workload with MACRO_LIMIT_MW=24.0"; exit 1; fi
	tail -n 1 $(IR_STRIPES_SELFTEST_DIR)/heavy_share.txt | grep -x '[0-9]* passed, [1-9][0-9]* failed'
	@export DROP_BAR_MV='VDD 1.0 VSS 1.0'; \
	if $(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),bound,$(IR_STRIPES_SELFTEST_DIR)/bar,,,$(IR_STRIPES_RUN)); then \
	    echo "the router's drop check passed a bar of 1 mV"; exit 1; fi
	grep '^FAIL VSS: worst drop .* at most 1.00 mV' $(IR_STRIPES_SELFTEST_DIR)/bar.txt
	awk '$$1 == "set_layer_rc" && $$2 == "-layer" && $$3 == "M5" { $$5 = 2 * $$5 } 1' $(RC_FILE) > $(IR_STRIPES_SELFTEST_DIR)/m5_double.tcl
	diff $(RC_FILE) $(IR_STRIPES_SELFTEST_DIR)/m5_double.tcl | grep -c '^[<>]' | grep -qx 2
	$(call ir_run,$(INSTANCE_POWER),$(LIMITS_FILE),workload,$(IR_STRIPES_SELFTEST_DIR)/m5_double,$(IR_STRIPES_SELFTEST_DIR)/m5_double.tcl,,$(IR_STRIPES_RUN)) \
	    || { tail -n 20 $(IR_STRIPES_SELFTEST_DIR)/m5_double.log; exit 1; }
	@for net in VDD VSS; do \
	    single=$$(sed -n "s/^$$net: worst macro .* of which \([0-9.]*\) mV .*/\1/p" $(IR_STRIPES_SELFTEST_DIR)/workload.txt); \
	    double=$$(sed -n "s/^$$net: worst macro .* of which \([0-9.]*\) mV .*/\1/p" $(IR_STRIPES_SELFTEST_DIR)/m5_double.txt); \
	    echo "$$net: $$single mV along the worst macro's M5 strap, $$double mV with M5 at twice its resistance"; \
	    awk -v single="$$single" -v double="$$double" 'BEGIN { exit !(single > 0 && double >= 1.8 * single && double <= 2.2 * single) }' \
	        || { echo "the drop along the strap did not double with the resistance of M5"; exit 1; }; \
	done
	@echo "the router's drop check failed on the heavy macros and under a bar of 1 mV, and its strap figures doubled with M5, as they must"

# each cross-block bus stage by stage, on the final layout's extracted wires at SS
bus-plan: | $(LIB_FILES)
	@mkdir -p $(LOG_DIR)
	rm -f $(REPORT_DIR)/bus_plan.txt
	INPUT_DB=$(REPORT_DB) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(REPORT_DIR)/bus_plan.txt $(PNR) scripts/bus_plan.tcl \
	    > $(LOG_DIR)/bus_plan.log 2>&1 || { tail -n 60 $(LOG_DIR)/bus_plan.log; exit 1; }
	cat $(REPORT_DIR)/bus_plan.txt

# the same layout timed at a 900 ps period, at which the slowest stages must fail
BUS_SELFTEST_DIR = $(BUILD)/selftest/bus

bus-plan-selftest: | $(LIB_FILES)
	rm -rf $(BUS_SELFTEST_DIR)
	mkdir -p $(BUS_SELFTEST_DIR)
	cp constraints/pungwe_seq_common.sdc $(BUS_SELFTEST_DIR)/
	sed 's/-period 1000 /-period 900 /' $(FUNC_SDC) > $(BUS_SELFTEST_DIR)/short_period.sdc
	! cmp -s $(FUNC_SDC) $(BUS_SELFTEST_DIR)/short_period.sdc
	if INPUT_DB=$(REPORT_DB) SDC_FILE=$(BUS_SELFTEST_DIR)/short_period.sdc REPORT_FILE=$(BUS_SELFTEST_DIR)/bus_plan.txt \
	    $(PNR) scripts/bus_plan.tcl > $(BUS_SELFTEST_DIR)/bus_plan.log 2>&1; then \
	    echo "the bus plan passed at a 900 ps period"; exit 1; fi
	grep -w FAIL $(BUS_SELFTEST_DIR)/bus_plan.txt
	tail -n 1 $(BUS_SELFTEST_DIR)/bus_plan.txt | grep -x '[0-9]* passed, [1-9][0-9]* failed'
	@echo "the bus plan failed at a 900 ps period, as it must"

# setup at SS and hold at FF at every clock gate's enable, and the worst path of each
gate-enables: $(FAST_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR)
	INPUT_DB=$(REPORT_DB) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(REPORT_DIR)/gate_enable_path.rpt \
	    $(PNR) scripts/gate_enables.tcl

# the same layout at a 700 ps period, at which the enables must miss setup
GATE_SELFTEST_DIR = $(BUILD)/selftest/gate_enables

gate-enables-selftest: $(FAST_LIB_FILES) | $(LIB_FILES)
	rm -rf $(GATE_SELFTEST_DIR)
	mkdir -p $(GATE_SELFTEST_DIR)
	cp constraints/pungwe_seq_common.sdc $(GATE_SELFTEST_DIR)/
	sed 's/-period 1000 /-period 700 /' $(FUNC_SDC) > $(GATE_SELFTEST_DIR)/short_period.sdc
	! cmp -s $(FUNC_SDC) $(GATE_SELFTEST_DIR)/short_period.sdc
	if INPUT_DB=$(REPORT_DB) SDC_FILE=$(GATE_SELFTEST_DIR)/short_period.sdc \
	    REPORT_FILE=$(GATE_SELFTEST_DIR)/gate_enable_path.rpt $(PNR) scripts/gate_enables.tcl \
	    > $(GATE_SELFTEST_DIR)/gate_enables.log 2>&1; then \
	    echo "the clock gate enables passed at a 700 ps period"; exit 1; fi
	grep '^FAIL setup' $(GATE_SELFTEST_DIR)/gate_enables.log
	@echo "the clock gate enables failed at a 700 ps period, as it must"

# scan_en to every SE pin in shift mode, on the latest database unless told
scan-enable-report: $(FAST_LIB_FILES) | $(LIB_FILES)
	INPUT_DB=$(REPORT_DB) SDC_FILE=$(SHIFT_SDC) $(PNR) scripts/scan_enable_report.tcl

# the same layout with a 200 ps shift period, which the 2 ns port budget of scan_en must fail
SCAN_ENABLE_SELFTEST_DIR = $(BUILD)/selftest/scan_enable

scan-enable-selftest: $(FAST_LIB_FILES) | $(LIB_FILES)
	rm -rf $(SCAN_ENABLE_SELFTEST_DIR)
	mkdir -p $(SCAN_ENABLE_SELFTEST_DIR)
	cp constraints/pungwe_seq_common.sdc $(SCAN_ENABLE_SELFTEST_DIR)/
	sed 's/-period 10000 /-period 200 /' $(SHIFT_SDC) > $(SCAN_ENABLE_SELFTEST_DIR)/short_period.sdc
	! cmp -s $(SHIFT_SDC) $(SCAN_ENABLE_SELFTEST_DIR)/short_period.sdc
	if INPUT_DB=$(REPORT_DB) SDC_FILE=$(SCAN_ENABLE_SELFTEST_DIR)/short_period.sdc \
	    $(PNR) scripts/scan_enable_report.tcl > $(SCAN_ENABLE_SELFTEST_DIR)/report.log 2>&1; then \
	    echo "the scan enable report passed at a 200 ps shift period"; exit 1; fi
	grep '^FAIL setup_ss' $(SCAN_ENABLE_SELFTEST_DIR)/report.log
	tail -n 1 $(SCAN_ENABLE_SELFTEST_DIR)/report.log | grep -x '[0-9]* passed, [1-9][0-9]* failed'
	@echo "the scan enable report failed at a 200 ps shift period, as it must"

# hold buffers after repair by cause, and the hold checks that the clock tree left, by the same causes
hold-buffers: $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/4_2_repair.odb $(FAST_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	for stage in 4_1_cts 4_2_repair; do \
	    INPUT_DB=$(FLOW_DIR)/$$stage.odb SDC_FILE=$(FUNC_SDC) $(PNR) scripts/hold_buffers.tcl > $(LOG_DIR)/hold_buffers_$$stage.log 2>&1 \
	        || { tail -n 30 $(LOG_DIR)/hold_buffers_$$stage.log; exit 1; }; \
	    sed -n '/^database:/,$$p' $(LOG_DIR)/hold_buffers_$$stage.log | grep -v '^\[' > $(REPORT_DIR)/hold_buffers_$$stage.txt; \
	    cat $(REPORT_DIR)/hold_buffers_$$stage.txt; \
	done

# hold on the input ports at the repair stage: per port and endpoint the launch reference, the capture arrival, the
# hold time and the buffer delay at SS and FF, and the corner that sets the buffer count
PORT_HOLD_DB ?= $(FLOW_DIR)/4_2_repair.odb

port-hold: $(FAST_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	INPUT_DB=$(PORT_HOLD_DB) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(REPORT_DIR)/port_hold.txt PORT_REFERENCE=placed \
	    $(PNR) scripts/port_hold.tcl > $(LOG_DIR)/port_hold.log 2>&1 || { tail -n 20 $(LOG_DIR)/port_hold.log; exit 1; }
	sed -n '1,40p' $(REPORT_DIR)/port_hold.txt

# cells of a synthesized netlist by unit and cause, with their Liberty area
ATTRIBUTION_NETLIST ?= $(NETLIST)
ATTRIBUTION = python3 scripts/cell_attribution.py $(CELL_LIBS) $(MACRO_LIBS)

cell-attribution: $(ATTRIBUTION_NETLIST)
	@mkdir -p $(REPORT_DIR)
	$(ATTRIBUTION) --netlist $(ATTRIBUTION_NETLIST) --out $(REPORT_DIR)/cell_attribution.txt \
	    --csv $(REPORT_DIR)/cell_attribution.csv

# a small netlist with a known answer, then copies of it with a cell that no Liberty file holds, with its
# last instance cut short, and with nothing in it, each of which must fail
ATTRIBUTION_SELFTEST_DIR = $(BUILD)/selftest/attribution
ATTRIBUTION_CASE = tests/cases/attribution_small.v

cell-attribution-selftest:
	rm -rf $(ATTRIBUTION_SELFTEST_DIR)
	mkdir -p $(ATTRIBUTION_SELFTEST_DIR)
	$(ATTRIBUTION) --netlist $(ATTRIBUTION_CASE) --csv $(ATTRIBUTION_SELFTEST_DIR)/small.csv > $(ATTRIBUTION_SELFTEST_DIR)/small.txt
	@for line in 'tab,storage flop,2' 'tab,clock gate,1' 'tab,hold multiplexer,2' 'rd,read multiplexer,1' \
	    'rd,inverter at flop output,2' 'ports,inverter at flop output,1' 'ports,buffer,1' 'total,other logic,2'; do \
	    grep -q "^unit,$$line," $(ATTRIBUTION_SELFTEST_DIR)/small.csv || { echo "small netlist: no row $$line"; exit 1; }; \
	done
	sed 's/^  AO22x1_ASAP7_75t_L _007_/  AO22x7_ASAP7_75t_L _007_/' $(ATTRIBUTION_CASE) > $(ATTRIBUTION_SELFTEST_DIR)/unknown.v
	sed '/^  BUFx2_ASAP7_75t_L _009_/,$$!b;/\.Y(/,$$d' $(ATTRIBUTION_CASE) > $(ATTRIBUTION_SELFTEST_DIR)/truncated.v
	: > $(ATTRIBUTION_SELFTEST_DIR)/empty.v
	diff $(ATTRIBUTION_CASE) $(ATTRIBUTION_SELFTEST_DIR)/unknown.v | grep -c '^[<>]' | grep -qx 2
	tail -n 1 $(ATTRIBUTION_SELFTEST_DIR)/truncated.v | grep -qx '  BUFx2_ASAP7_75t_L _009_ ('
	@for case in 'unknown:no Liberty area' 'truncated:ends inside a statement' 'empty:empty netlist'; do \
	    name=$${case%%:*}; log=$(ATTRIBUTION_SELFTEST_DIR)/$$name.log; \
	    if $(ATTRIBUTION) --netlist $(ATTRIBUTION_SELFTEST_DIR)/$$name.v > $$log 2>&1; then \
	        echo "the attribution passed the $$name netlist"; exit 1; fi; \
	    grep "^cell attribution: FAIL .*$${case#*:}" $$log || { cat $$log; exit 1; }; \
	done
	@echo "the attribution failed on each bad netlist, as it must"

# the testbench against a behavioural stand-in of the block: clean, with one fault at a time, and in
# copies of the testbench with one bench rule broken
BENCH_SELFTEST_DIR = $(BUILD)/selftest/bench

bench-selftest:
	python3 tests/bench_selftest.py --build $(BENCH_SELFTEST_DIR) --jobs 4

# the random run at seeds 1 to 64 on the RTL in the four-state simulator, one run at a time, then in the two-state build
# of bench-selftest on the RTL and on the stand-in (with the stand-in's other runs), eight at a time; outside CI. The
# table goes to $(BENCH_SEEDS_DIR)/seeds.txt
.PHONY: bench-seeds
BENCH_SEEDS_DIR = $(BUILD)/bench_seeds

bench-seeds:
	python3 tests/bench_seeds.py --build $(BENCH_SEEDS_DIR) --jobs 8 \
	    --sim "$(call SIM_RUN,pungwe_seq_tb,,$(SETTING_BENCH) $(RTL_FILES))"

# sign-off: the whole run, and the timing groups alone between layouts. Both read the files that the
# configuration names under build/, so they judge the default build folder
# the sign-off command, then the project's own checks of what it does not measure; both always run
OWN_CHECKS = check-floorplan spare-check scan-sim xcheck clock-report gate-enables vt-share bus-plan scan-enable-report handoff-check handoff-outline straps-check test-top

own-checks: $(OWN_CHECKS)

# make signoff signs off both layouts, one after the other, each with its own configuration, build folder and record
# rows; make signoff-layout LAYOUT=... signs off one
SIGNOFF_LAYOUTS ?= release compact
.PHONY: signoff-layout

signoff:
	status=0; \
	for layout in $(SIGNOFF_LAYOUTS); do $(MAKE) signoff-layout LAYOUT=$$layout || status=1; done; \
	exit $$status

signoff-layout: $(FINAL).def $(FINAL).gds $(LAYOUT_PNG)
	status=0; \
	$(SIGNOFF) run signoff/$(CONFIG).toml --out $(BUILD)/signoff/$(CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

slack: $(FINAL).def
	$(SIGNOFF) run signoff/$(CONFIG).toml --only slack,electrical,clocks --out $(BUILD)/signoff/slack -j $(THREADS)

# checks
early: $(PLACED).def
	$(SIGNOFF) run signoff/$(CONFIG).toml --early $(PLACED).def --out $(BUILD)/signoff/$(CONFIG).early -j $(THREADS)

FLOORPLAN_DB ?= $(PLACED).odb

check-floorplan: $(FLOORPLAN_DB)
	INPUT_DB=$(FLOORPLAN_DB) $(PNR) scripts/check_floorplan.tcl

check-floorplan-selftest: $(PLACED).def
	rm -rf $(BUILD)/selftest
	mkdir -p $(BUILD)/selftest
	sed '0,/fakeregfile_64x64 + FIXED \(.*\) N ;/s//fakeregfile_64x64 + FIXED \1 W ;/' $(PLACED).def > $(BUILD)/selftest/turned.def
	! cmp -s $(PLACED).def $(BUILD)/selftest/turned.def
	if INPUT_DEF=$(BUILD)/selftest/turned.def $(PNR) scripts/check_floorplan.tcl > $(BUILD)/selftest/check.log 2>&1; then \
	    echo "the floorplan check passed a macro turned by R90"; exit 1; fi
	grep '^FAIL macro_orientation' $(BUILD)/selftest/check.log
	@echo "the floorplan check failed on a macro turned by R90, as it must"
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 111780 ) ;/' $(PLACED).def > $(BUILD)/selftest/taller.def
	! cmp -s $(PLACED).def $(BUILD)/selftest/taller.def
	if INPUT_DEF=$(BUILD)/selftest/taller.def $(PNR) scripts/check_floorplan.tcl > $(BUILD)/selftest/outline.log 2>&1; then \
	    echo "the floorplan check passed a die four rows taller than the frozen outline"; exit 1; fi
	grep '^FAIL outline' $(BUILD)/selftest/outline.log
	@echo "the floorplan check failed on a die taller than the frozen outline, as it must"
	awk '!cut && /^ROW / { $$8 = 200; cut = 1 } 1' $(PLACED).def > $(BUILD)/selftest/short_row.def
	test $$(diff $(PLACED).def $(BUILD)/selftest/short_row.def | grep -c '^>') = 1
	if INPUT_DEF=$(BUILD)/selftest/short_row.def $(PNR) scripts/check_floorplan.tcl > $(BUILD)/selftest/short_row.log 2>&1; then \
	    echo "the floorplan check passed a row of 200 sites"; exit 1; fi
	grep '^FAIL row_length' $(BUILD)/selftest/short_row.log
	@echo "the floorplan check failed on a row of 10.8 um, as it must"

# spare groups: content, ties, reach over the rows and share of the area, and each spare where detailed placement
# fixed it
SPARE_REFERENCE ?= $(PLACED).def
SPARE_CHECK = python3 scripts/spare_check.py --settings flow/settings.tcl --reference $(SPARE_REFERENCE) $(SPARES_USED_OPTION)
SPARE_SELFTEST_DIR = $(BUILD)/selftest/spares

spare-check: $(FINAL).def $(SPARE_REFERENCE)
	@mkdir -p $(REPORT_DIR)
	$(SPARE_CHECK) --def $(FINAL).def --report $(REPORT_DIR)/spares.txt --groups $(REPORT_DIR)/spare_groups.csv \
	    $(CELL_LEFS) $(MACRO_LEFS)

# a copy of the final layout with one spare resized, one moved a site and one input taken off its tie, each of
# which must fail
spare-check-selftest: $(FINAL).def $(PLACED).def
	rm -rf $(SPARE_SELFTEST_DIR)
	mkdir -p $(SPARE_SELFTEST_DIR)
	sed 's/^\( *- spare_g05_nand2 \)NAND2x1_/\1NAND2x2_/' $(FINAL).def > $(SPARE_SELFTEST_DIR)/resized.def
	awk '$$2 == "spare_g05_inv0" && $$5 == "FIXED" { $$7 += 54 } 1' $(FINAL).def > $(SPARE_SELFTEST_DIR)/moved.def
	sed 's/ ( spare_g05_xor2 A )//' $(FINAL).def > $(SPARE_SELFTEST_DIR)/floating.def
	@for case in 'resized:spare_g05_nand2: NAND2x2_ASAP7_75t_L, not NAND2x1' 'moved:spare_g05_inv0: INVx2' \
	    'floating:spare_g05_xor2/A: input floats'; do \
	    name=$${case%%:*}; log=$(SPARE_SELFTEST_DIR)/$$name.log; \
	    test $$(diff $(FINAL).def $(SPARE_SELFTEST_DIR)/$$name.def | grep -c '^>') = 1 || { echo "$$name: not one line changed"; exit 1; }; \
	    if $(SPARE_CHECK) --def $(SPARE_SELFTEST_DIR)/$$name.def $(CELL_LEFS) $(MACRO_LEFS) > $$log 2>&1; then \
	        echo "the spare check passed the $$name layout"; exit 1; fi; \
	    grep "^FAIL $${case#*:}" $$log || { cat $$log; exit 1; }; \
	done
	@echo "the spare check failed on the resized, moved and floating spares, as it must"

# scan shift through every chain of the final netlist, with cell models written from the Liberty files
SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(TOP)_final.v
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_MACROS = rtl/macros/fakeregfile_64x64.sv
SCAN_CHAINS = 16

$(SCAN_NETLIST): $(FINAL).odb scripts/final_netlist.tcl | $(LIB_FILES)
	@mkdir -p $(SCAN_DIR) $(LOG_DIR)
	INPUT_DB=$(FINAL).odb OUTPUT_NETLIST=$@ $(PNR) scripts/final_netlist.tcl > $(LOG_DIR)/final_netlist.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/final_netlist.log; exit 1; }

$(SCAN_CELLS): $(SCAN_NETLIST) scripts/liberty_models.py $(SCAN_MACROS) | $(LIB_FILES)
	python3 scripts/liberty_models.py --netlist $(SCAN_NETLIST) --defined $(SCAN_MACROS) --output $@ $(LIB_FILES)

# $(1) netlist, $(2) folder: the chains traced from the netlist, then the shift; the run's exit status is kept
define scan_shift
	@mkdir -p $(2)
	python3 scripts/scan_chains.py --spares 'spare_*' $(SPARES_USED_OPTION) --netlist $(1) --output $(2)/scan_chains.svh $(LIB_FILES) > $(2)/scan_sim.log 2>&1 \
	    || { cat $(2)/scan_sim.log; exit 1; }
	$(call SIM_RUN,scan_shift_tb,$(2),tests/scan_shift_tb.sv $(SCAN_CELLS) $(SCAN_MACROS) $(1)) >> $(2)/scan_sim.log 2>&1; \
	    echo $$? > $(2)/scan_sim.exit
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CELLS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	@grep -v '^chain' $(SCAN_DIR)/scan_sim.log | tail -n 30
	@grep '^chain' $(SCAN_DIR)/scan_sim.log
	test "$$(cat $(SCAN_DIR)/scan_sim.exit)" = 0
	@tail -n 1 $(SCAN_DIR)/scan_sim.log | grep -x '$(SCAN_CHAINS) passed, 0 failed'

# two bad netlists: the scan inputs of two flops traded, and one flop's scan enable tied low
SCAN_SELFTEST_DIR = $(BUILD)/selftest/scan

scan-sim-selftest: $(SCAN_NETLIST) $(SCAN_CELLS)
	rm -rf $(SCAN_SELFTEST_DIR)
	mkdir -p $(SCAN_SELFTEST_DIR)
	first=$$(grep -n -m 1 '^ *\.SI(' $(SCAN_NETLIST) | cut -d: -f1); \
	last=$$(grep -n '^ *\.SI(' $(SCAN_NETLIST) | tail -n 1 | cut -d: -f1); \
	sed -n "$${first}p" $(SCAN_NETLIST) > $(SCAN_SELFTEST_DIR)/first.txt; \
	sed -n "$${last}p" $(SCAN_NETLIST) > $(SCAN_SELFTEST_DIR)/last.txt; \
	sed -e "$${first}{r $(SCAN_SELFTEST_DIR)/last.txt" -e 'd}' -e "$${last}{r $(SCAN_SELFTEST_DIR)/first.txt" -e 'd}' \
	    $(SCAN_NETLIST) > $(SCAN_SELFTEST_DIR)/swapped.v
	held=$$(awk '/^ *SDFH/ { flop = 1 } flop && /\.SE\(/ { if (++count == 5000) { print NR; exit } } /;$$/ { flop = 0 }' \
	    $(SCAN_NETLIST)); \
	sed "$${held}s/\.SE([^)]*)/.SE(1'b0)/" $(SCAN_NETLIST) > $(SCAN_SELFTEST_DIR)/unscanned.v
	diff $(SCAN_NETLIST) $(SCAN_SELFTEST_DIR)/swapped.v | grep -c '^[<>]' | grep -qx 4
	diff $(SCAN_NETLIST) $(SCAN_SELFTEST_DIR)/unscanned.v | grep -c '^[<>]' | grep -qx 2
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/swapped.v,$(SCAN_SELFTEST_DIR)/swapped)
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/unscanned.v,$(SCAN_SELFTEST_DIR)/unscanned)
	@for case in swapped unscanned; do \
	    log=$(SCAN_SELFTEST_DIR)/$$case/scan_sim.log; \
	    grep 'FAIL' $$log; \
	    if test "$$(cat $(SCAN_SELFTEST_DIR)/$$case/scan_sim.exit)" = 0 || tail -n 1 $$log | grep -qx '$(SCAN_CHAINS) passed, 0 failed'; then \
	        echo "the scan shift check passed the $$case netlist"; exit 1; fi; \
	    tail -n 1 $$log | grep -x '[0-9]* passed, [1-9][0-9]* failed'; \
	done
	@echo "the scan shift check failed on both bad netlists, as it must"

# four-state reset of the RTL: from all unknown through the reset and a little traffic
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_MODELS = rtl/macros/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call SIM_RUN,reset_x_tb,,tests/reset_x_tb.sv $(XCHECK_MODELS) $(RTL_FILES)) > $(XCHECK_DIR)/reset_x.log 2>&1 \
	    || { tail -n 30 $(XCHECK_DIR)/reset_x.log; exit 1; }
	@tail -n 4 $(XCHECK_DIR)/reset_x.log
	@tail -n 1 $(XCHECK_DIR)/reset_x.log | grep -qx 'xcheck: pass'

# copies of the RTL in which the east output valid keeps its value through reset, and in which the report valid is
# clocked by the lane 0 word's gate, which reset leaves shut
XCHECK_SELFTEST_DIR = $(BUILD)/selftest/xcheck

# $(call xcheck_fault,case,module,output): the reset check on a copy of the RTL with tests/cases/case.sed applied to
# module, where it must find that output unknown
define xcheck_fault
	mkdir -p $(XCHECK_SELFTEST_DIR)/$(1)/rtl
	cp $(RTL_FILES) $(XCHECK_SELFTEST_DIR)/$(1)/rtl/
	sed -f tests/cases/$(1).sed rtl/$(2).sv > $(XCHECK_SELFTEST_DIR)/$(1)/rtl/$(2).sv
	! cmp -s rtl/$(2).sv $(XCHECK_SELFTEST_DIR)/$(1)/rtl/$(2).sv
	if $(call SIM_RUN,reset_x_tb,,tests/reset_x_tb.sv $(XCHECK_MODELS) $(addprefix $(XCHECK_SELFTEST_DIR)/$(1)/,$(RTL_FILES))) \
	    > $(XCHECK_SELFTEST_DIR)/$(1)/reset_x.log 2>&1; then \
	    echo "the reset check passed $(1)"; exit 1; fi
	grep -m 3 'control output unknown: .* $(3) [01]*x' $(XCHECK_SELFTEST_DIR)/$(1)/reset_x.log
	grep -x 'unknown control outputs at [1-9][0-9]* edges.*' $(XCHECK_SELFTEST_DIR)/$(1)/reset_x.log
endef

xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST_DIR)
	$(call xcheck_fault,egress_valid_unreset,seq_egress,uop_valid)
	$(call xcheck_fault,report_valid_gated,seq_report,in_cpl_valid)
	@echo "the reset check failed on both valid flops that reset does not clear, as it must"

# the stress bench on the RTL, and on a copy of the RTL with one bit of the first report lane inverted, where it
# must fail
STRESS_BENCH = tb/stress/pungwe_seq_stress_tb.sv $(XCHECK_MODELS)
STRESS_SELFTEST_DIR = $(BUILD)/selftest/stress
# the RTL's assertions are disabled by the internal reset, which is unknown at the first edge, so the simulator's
# four states fail them there once; a failure at any later edge fails the run
STRESS_FIRST_EDGE_PS = 588

stress-bench-selftest:
	rm -rf $(STRESS_SELFTEST_DIR)
	mkdir -p $(STRESS_SELFTEST_DIR)/rtl
	-$(call SIM_RUN,pungwe_seq_stress_tb,,$(STRESS_BENCH) $(RTL_FILES)) +test=stress > $(STRESS_SELFTEST_DIR)/clean.log 2>&1
	tail -n 1 $(STRESS_SELFTEST_DIR)/clean.log | grep -x 'BENCH PASS'
	awk '/^ERROR/ { error = 1; next } error && /Time:/ { if ($$2 != $(STRESS_FIRST_EDGE_PS)) late++; error = 0 } \
	    END { exit late > 0 }' $(STRESS_SELFTEST_DIR)/clean.log
	cp $(RTL_FILES) $(STRESS_SELFTEST_DIR)/rtl/
	sed -f tests/cases/report_lane0_bit.sed rtl/seq_report.sv > $(STRESS_SELFTEST_DIR)/rtl/seq_report.sv
	diff rtl/seq_report.sv $(STRESS_SELFTEST_DIR)/rtl/seq_report.sv | grep -c '^>' | grep -qx 1
	if $(call SIM_RUN,pungwe_seq_stress_tb,,$(STRESS_BENCH) $(addprefix $(STRESS_SELFTEST_DIR)/,$(RTL_FILES))) +test=stress \
	    > $(STRESS_SELFTEST_DIR)/lane0.log 2>&1; then \
	    echo "the stress bench passed a report lane with a bit inverted"; exit 1; fi
	grep -m 3 '^error at edge .*does not belong to sequence tag' $(STRESS_SELFTEST_DIR)/lane0.log
	tail -n 2 $(STRESS_SELFTEST_DIR)/lane0.log | grep -x '[1-9][0-9]* errors'
	tail -n 1 $(STRESS_SELFTEST_DIR)/lane0.log | grep -x 'BENCH FAIL'
	@echo "the stress bench failed on a report lane with a bit inverted, as it must"

# hand-off views of the final layout: GDS, netlist, abstract LEF, and for each corner its SPEF and a Liberty
# timing model, each written in a session of its own with only that corner's libraries
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC = $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
    $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# the sign-off run rebuilds the hand-off views too
signoff-layout: $(HANDOFF_VIEWS)

# the timing views are written from a copy of the constraints without the input drivers, since
# write_timing_model counts a driving cell into every arc
VIEW_SDC_DIR = $(BUILD)/view_sdc
VIEW_SDC = $(VIEW_SDC_DIR)/$(notdir $(FUNC_SDC))

handoff: $(HANDOFF_VIEWS) handoff-check handoff-outline test-top

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# each mode's constraints, resolved on the final layout
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(FINAL).odb flow/handoff_sdc.tcl $(SDC_FILES) | $(LIB_FILES)
	@mkdir -p $(@D) $(LOG_DIR)
	INPUT_DB=$(FINAL).odb SDC_FILE=$< OUTPUT_SDC=$@ $(PNR) flow/handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_sdc_$*.log; exit 1; }
	! grep -n '^ *source ' $@

# the abstract as written closes every layer in use over the whole block; the hand-off copy opens M8 and M9 again
# outside the block's own straps, so that a top grid can reach the M9 supply pins
ABSTRACT_DIR = $(BUILD)/abstract
CLOSED_LEF = $(ABSTRACT_DIR)/$(TOP)_closed.lef
ABSTRACT_OPEN = python3 scripts/abstract_open.py

$(CLOSED_LEF): $(FINAL).odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	INPUT_DB=$(FINAL).odb OUTPUT_LEF=$@ $(PNR) flow/abstract.tcl > $(LOG_DIR)/handoff_lef.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_lef.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(CLOSED_LEF) $(FINAL).def scripts/abstract_open.py
	@mkdir -p $(@D) $(REPORT_DIR)
	$(ABSTRACT_OPEN) --lef $(CLOSED_LEF) --def $(FINAL).def --output $@ > $(REPORT_DIR)/abstract_open.txt \
	    || { cat $(REPORT_DIR)/abstract_open.txt; rm -f $@; exit 1; }
	grep -c '^PASS' $(REPORT_DIR)/abstract_open.txt
	tail -n 1 $(REPORT_DIR)/abstract_open.txt | grep -x '0 failed'

handoff-open: $(HANDOFF_DIR)/$(TOP).lef

# a top of the block alone with an M8/M9 grid over it, judged by the router's grid check and by the block's pins
# that the grid reaches
TEST_TOP_DIR = $(BUILD)/test_top
TEST_TOP = ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef $(PNR) flow/test_top.tcl

test-top: $(HANDOFF_DIR)/$(TOP).lef flow/test_top.tcl flow/settings.tcl
	rm -rf $(TEST_TOP_DIR) && mkdir -p $(TEST_TOP_DIR)
	OUTPUT_DIR=$(TEST_TOP_DIR) $(TEST_TOP) > $(TEST_TOP_DIR)/test_top.log 2>&1 \
	    || { grep -e '^PASS' -e '^FAIL' $(TEST_TOP_DIR)/test_top.log; tail -20 $(TEST_TOP_DIR)/test_top.log; exit 1; }
	grep -e '^PASS' -e '^TEST TOP' $(TEST_TOP_DIR)/test_top.log

# the top's grid half a strap pitch off the block's pins, a stray top strap laid over a block strap, the closed
# abstract, and an abstract whose VDD pin no longer sits on the block's vias
TEST_TOP_SELFTEST_DIR = $(BUILD)/selftest/test_top

test-top-selftest: $(HANDOFF_DIR)/$(TOP).lef $(CLOSED_LEF) flow/test_top.tcl flow/settings.tcl scripts/abstract_open.py
	rm -rf $(TEST_TOP_SELFTEST_DIR) && mkdir -p $(TEST_TOP_SELFTEST_DIR)/flow
	@if OUTPUT_DIR=$(TEST_TOP_SELFTEST_DIR)/shifted TOP_GRID_SHIFT=5.4 $(TEST_TOP) > $(TEST_TOP_SELFTEST_DIR)/shifted.log 2>&1; then \
	    echo "the test top passed a grid that misses the block's pins"; exit 1; fi
	grep -e '^FAIL' $(TEST_TOP_SELFTEST_DIR)/shifted.log | cut -c 1-100
	grep -c '^FAIL V[DS][DS]: the grid check failed' $(TEST_TOP_SELFTEST_DIR)/shifted.log | grep -qx 2
	grep -c '^FAIL V[DS][DS]: 0 of [1-9][0-9]* block M9 pins' $(TEST_TOP_SELFTEST_DIR)/shifted.log | grep -qx 2
	cp flow/settings.tcl $(TEST_TOP_SELFTEST_DIR)/flow/
	sed '/^write_def/i set extra [odb::dbSWire_create [$$block findNet VDD] ROUTED]\nodb::dbSBox_create $$extra [[$$db getTech] findLayer M8] {*}[lindex $$straps 0] STRIPE' \
	    flow/test_top.tcl > $(TEST_TOP_SELFTEST_DIR)/flow/test_top.tcl
	diff flow/test_top.tcl $(TEST_TOP_SELFTEST_DIR)/flow/test_top.tcl | grep -c '^>' | grep -qx 2
	@if OUTPUT_DIR=$(TEST_TOP_SELFTEST_DIR)/short ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef $(PNR) $(TEST_TOP_SELFTEST_DIR)/flow/test_top.tcl \
	    > $(TEST_TOP_SELFTEST_DIR)/short.log 2>&1; then echo "the test top passed a top strap over a block strap"; exit 1; fi
	grep '^FAIL VDD: 1 top shapes overlap' $(TEST_TOP_SELFTEST_DIR)/short.log
	@if OUTPUT_DIR=$(TEST_TOP_SELFTEST_DIR)/closed ABSTRACT_LEF=$(CLOSED_LEF) $(PNR) flow/test_top.tcl \
	    > $(TEST_TOP_SELFTEST_DIR)/closed.log 2>&1; then echo "the test top passed the closed abstract"; exit 1; fi
	grep '^FAIL' $(TEST_TOP_SELFTEST_DIR)/closed.log
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 1; $$4 += 1; moved = 1; $$0 = "        " $$0 } { print }' \
	    $(CLOSED_LEF) > $(TEST_TOP_SELFTEST_DIR)/moved.lef
	diff $(CLOSED_LEF) $(TEST_TOP_SELFTEST_DIR)/moved.lef | grep -c '^[<>] *RECT ' | grep -qx 2
	@if $(ABSTRACT_OPEN) --lef $(TEST_TOP_SELFTEST_DIR)/moved.lef --def $(FINAL).def --output $(TEST_TOP_SELFTEST_DIR)/moved_open.lef \
	    > $(TEST_TOP_SELFTEST_DIR)/moved.txt 2>&1; then echo "the abstract passed a VDD pin off the block's vias"; exit 1; fi
	grep '^FAIL VDD: every block V8 via' $(TEST_TOP_SELFTEST_DIR)/moved.txt
	@echo "the test top and the open abstract failed on the bad grids and views, as they must"

$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	cp $(SDC_FILES) $(@D)/
	sed -i '/^ *set_driving_cell /d' $(@D)/*.sdc
	! grep -n set_driving_cell $(@D)/*.sdc
	cat $(SDC_FILES) | grep -c '^ *set_driving_cell ' | grep -qvx 0

# $(1) corner, $(2) its libraries
define corner_view
$(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP)_$(1).spef &: $(FINAL).odb $(VIEW_SDC) flow/handoff.tcl flow/settings.tcl | $(2)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	INPUT_DB=$(FINAL).odb SDC_FILE=$(VIEW_SDC) CORNER=$(1) CORNER_LIB_FILES="$(2)" \
	    OUTPUT_LIB=$(HANDOFF_DIR)/$(TOP)_$(1).lib OUTPUT_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
	    $$(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$(1).log; exit 1; }
endef

$(eval $(call corner_view,SS,$(LIB_FILES)))
$(eval $(call corner_view,TT,$(TYPICAL_LIB_FILES)))
$(eval $(call corner_view,FF,$(FAST_LIB_FILES)))

# every port of the RTL top in the LEF and in each Liberty, with its direction, width and bit order
HANDOFF_CHECK = python3 scripts/check_handoff.py --rtl rtl/$(TOP).sv --top $(TOP)

handoff-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) scripts/check_handoff.py
	@mkdir -p $(REPORT_DIR)
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef $(addprefix --liberty ,$(HANDOFF_LIBERTY)) | tee $(REPORT_DIR)/handoff_check.txt
	@tail -n 1 $(REPORT_DIR)/handoff_check.txt | grep -x '[1-9][0-9]* passed, 0 failed'

# the clock and port arcs of each corner's Liberty view: minimum period, clock tree path, clk capacitance and the
# worst setup, hold and clock-to-output by edge; the self-test takes the clock tree path out of a copy, which must fail
.PHONY: port-arcs port-arcs-selftest

port-arcs: $(HANDOFF_LIBERTY)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/liberty_ports.py $(HANDOFF_LIBERTY) | tee $(REPORT_DIR)/port_arcs.txt

port-arcs-selftest: $(HANDOFF_DIR)/$(TOP)_SS.lib
	@mkdir -p $(BUILD)/selftest/port_arcs
	sed 's/timing_type : min_clock_tree_path;/timing_type : combinational;/' $(HANDOFF_DIR)/$(TOP)_SS.lib \
	    > $(BUILD)/selftest/port_arcs/no_tree.lib
	test $$(diff $(HANDOFF_DIR)/$(TOP)_SS.lib $(BUILD)/selftest/port_arcs/no_tree.lib | grep -c '^>') = 1
	@if python3 scripts/liberty_ports.py $(BUILD)/selftest/port_arcs/no_tree.lib > $(BUILD)/selftest/port_arcs/check.txt 2>&1; then \
	    echo "the port arcs passed a view without a clock tree path"; exit 1; fi
	grep '^liberty ports: FAIL .*clk has no min_clock_tree_path' $(BUILD)/selftest/port_arcs/check.txt
	@echo "the port arcs failed on a view without a clock tree path, as it must"

# a LEF with one pin renamed, and a Liberty whose widest output bus counts its bits the other way
HANDOFF_SELFTEST_DIR = $(BUILD)/selftest/handoff

handoff-selftest: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_SS.lib scripts/check_handoff.py
	rm -rf $(HANDOFF_SELFTEST_DIR)
	mkdir -p $(HANDOFF_SELFTEST_DIR)
	sed 's/^\( *\(PIN\|END\) \)uop_ready$$/\1uop_go/' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST_DIR)/renamed.lef
	sed '/^ *type ("uop_data0")/,/}/{s/bit_from : 179;/bit_from : 0;/;s/bit_to : 0;/bit_to : 179;/}' \
	    $(HANDOFF_DIR)/$(TOP)_SS.lib > $(HANDOFF_SELFTEST_DIR)/reversed.lib
	diff $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SELFTEST_DIR)/renamed.lef | grep -c '^[<>]' | grep -qx 4
	diff $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_SELFTEST_DIR)/reversed.lib | grep -c '^[<>]' | grep -qx 4
	@for case in lef:renamed.lef liberty:reversed.lib; do \
	    log=$(HANDOFF_SELFTEST_DIR)/$${case#*:}.txt; \
	    if $(HANDOFF_CHECK) --$${case%%:*} $(HANDOFF_SELFTEST_DIR)/$${case#*:} > $$log 2>&1; then \
	        cat $$log; echo "the hand-off check passed $${case#*:}"; exit 1; fi; \
	    cat $$log; \
	    grep -q '^FAIL' $$log; \
	    tail -n 1 $$log | grep -x '[0-9]* passed, [1-9][0-9]* failed'; \
	done
	@echo "the hand-off check failed on the bad views, as it must"

# continuous integration: the flow through detailed placement, then the checks and the equivalence
CI_NETLIST = $(PLACED).v

$(CI_NETLIST): $(PLACED).odb flow/ci_checks.tcl $(SDC_FILES)
	INPUT_DB=$< MODE=func SDC_FILE=$(FUNC_SDC) OUTPUT_NETLIST=$@ \
	    $(call PNR_STRICT,flow/ci_checks.tcl) > $(LOG_DIR)/ci_func.log 2>&1 || { tail -40 $(LOG_DIR)/ci_func.log; exit 1; }

ci-flow: $(CI_NETLIST)
	INPUT_DB=$(PLACED).odb MODE=shift SDC_FILE=$(SHIFT_SDC) \
	    $(call PNR_STRICT,flow/ci_checks.tcl) > $(LOG_DIR)/ci_shift.log 2>&1 || { tail -20 $(LOG_DIR)/ci_shift.log; exit 1; }
	grep -h '^CI PASS\|^every endpoint\|grid connected\|macros checked' $(LOG_DIR)/ci_func.log $(LOG_DIR)/ci_shift.log

equiv: $(CI_NETLIST)
	$(EQUIV) $(BUILD)/equiv $(TOP) $(ORDER_DEPTH) $(SYNTH_DIR)/stages $(CI_NETLIST) "$(LIB_FILES)" $(RTL_FILES)

tool-check:
	$(SYNTH_EXE) --version
	$(PNR_EXE) --version
	$(EQUIV_EXE) --version
	$(SIM_EXE) --version
	$(SIGNOFF) --version

model:
	bash model/murphi/run.sh $(BUILD)/model

FORCE:

# metal-only ECO: the edits of a change file applied to a routed layout, whose changed nets alone are routed again
# with every other wire held. ECO_BASE holds the layout's final.def, final.gds and final.odb, and ECO_OUT gets the new
# DEF, GDS, database and netlist, the reports and the sign-off runs. The sign-off's frozen check judges that the change
# is metal-only
.PHONY: eco-metal eco-layout eco-signoff eco-range-selftest

ECO_BASE ?= $(FLOW_DIR)
ECO_OUT ?= $(BUILD)/eco
ECO_WORK = $(ECO_OUT)/work
ECO_SPLICE = python3 scripts/eco_splice.py

eco-metal:
	$(MAKE) eco-layout
	$(MAKE) eco-signoff

# the stage reads the router's per-net layer ranges from the base database in a session of its own, and the changed
# clock and bus nets must keep to the ranges and spacing rules that the flow gives them
ECO_SCRIPT ?= flow/eco_metal.tcl

eco-layout: | $(LIB_FILES)
	test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES names no change file"; exit 1; }
	test -f $(ECO_CHANGES) && test -f $(ECO_BASE)/final.def && test -f $(ECO_BASE)/final.gds && test -f $(ECO_BASE)/final.odb
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_WORK)
	cp $(ECO_CHANGES) $(ECO_OUT)/changes.txt
	@date +%s > $(ECO_WORK)/start
	INPUT_DB=$(ECO_BASE)/final.odb OUTPUT_FILE=$(ECO_WORK)/base_ranges.txt $(PNR) $(NET_RANGES) > $(ECO_OUT)/base_ranges.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/base_ranges.log; exit 1; }
	INPUT_DEF=$(ECO_BASE)/final.def ECO_CHANGES=$(ECO_CHANGES) ECO_WORK=$(ECO_WORK) ECO_RANGES=$(ECO_WORK)/base_ranges.txt \
	    $(PNR) $(ECO_SCRIPT) > $(ECO_OUT)/eco_metal.log 2>&1 || { grep -v '^\[INFO ODB' $(ECO_OUT)/eco_metal.log | tail -30; exit 1; }
	@date +%s > $(ECO_WORK)/routed
	$(ECO_SPLICE) splice --base $(ECO_BASE)/final.def --routed $(ECO_WORK)/routed.def --changed $(ECO_WORK)/changed_nets.txt \
	    --output $(ECO_OUT)/final.def
	$(ECO_SPLICE) ranges --base $(ECO_BASE)/final.def --eco $(ECO_OUT)/final.def --ranges $(ECO_WORK)/net_ranges.txt \
	    --tech-lef $(TECH_LEF) --report $(ECO_OUT)/range_report.txt
	INPUT_DEF=$(ECO_OUT)/final.def OUTPUT_GDS=$(ECO_OUT)/final.gds $(GDS_MERGE) flow/gds.py > $(ECO_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	INPUT_DEF=$(ECO_OUT)/final.def OUTPUT_DB=$(ECO_OUT)/final.odb $(PNR) flow/eco_database.tcl > $(ECO_OUT)/database.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/database.log; exit 1; }
	INPUT_DB=$(ECO_OUT)/final.odb SDC_FILE=$(FUNC_SDC) OUTPUT_NETLIST=$(ECO_OUT)/$(TOP).v $(PNR) scripts/final_netlist.tcl \
	    > $(ECO_OUT)/netlist.log 2>&1 || { tail -20 $(ECO_OUT)/netlist.log; exit 1; }
	@date +%s > $(ECO_WORK)/written
	$(ECO_SPLICE) compare --base $(ECO_BASE)/final.def --eco $(ECO_OUT)/final.def --changed $(ECO_WORK)/changed_nets.txt \
	    --tech-lef $(TECH_LEF) --report $(ECO_OUT)/eco_report.txt
	@start=$$(cat $(ECO_WORK)/start); \
	echo "run time: $$(( $$(cat $(ECO_WORK)/routed) - start )) s to route, $$(( $$(cat $(ECO_WORK)/written) - start )) s with the DEF, GDS and netlist" \
	    | tee -a $(ECO_OUT)/eco_report.txt

# a scratch copy of the stage script hands the router M2-M3 for every changed clock and bus net, on a change that puts
# a spare buffer's input on a spaced clock trunk held to M4-M7: the stage must refuse it
ECO_RANGE_SELFTEST_DIR = $(BUILD)/selftest/eco_range

eco-range-selftest: | $(LIB_FILES)
	rm -rf $(ECO_RANGE_SELFTEST_DIR)
	mkdir -p $(ECO_RANGE_SELFTEST_DIR)
	cp flow/settings.tcl $(ECO_RANGE_SELFTEST_DIR)/
	sed 's/^\(    lappend bus_routing changed \)$$range /\1M2-M3 /' flow/eco_metal.tcl > $(ECO_RANGE_SELFTEST_DIR)/eco_metal.tcl
	diff flow/eco_metal.tcl $(ECO_RANGE_SELFTEST_DIR)/eco_metal.tcl | grep -c '^>' | grep -qx 1
	if $(MAKE) eco-layout ECO_SCRIPT=$(ECO_RANGE_SELFTEST_DIR)/eco_metal.tcl ECO_CHANGES=tests/cases/eco_clock_load.txt \
	    ECO_OUT=$(ECO_RANGE_SELFTEST_DIR)/layout > $(ECO_RANGE_SELFTEST_DIR)/eco_layout.log 2>&1; then \
	    echo "the ECO stage passed a spaced clock trunk routed on M2-M3"; exit 1; fi
	grep '^FAIL clknet_0__014797_: a piece of .* below M4' $(ECO_RANGE_SELFTEST_DIR)/layout/range_report.txt
	test ! -f $(ECO_RANGE_SELFTEST_DIR)/layout/final.gds
	@echo "the ECO stage refused a clock trunk routed off its range, as it must"

# the own checks that apply to a metal-only change, on the layout in ECO_OUT with the spares in use counted as design
# cells. The floorplan check reads the change's final database: the change has no placed database of its own, and
# the base's lacks the change's connections, such as a spare flop stitched into a chain, while outline, macros,
# keep-outs and pins read the same from the final one. The base is taken as it is (-o), so nothing of it is built
# SPARES_USED names the change's list of spares in use
.PHONY: eco-checks
ECO_CHECKS = spare-check scan-sim clock-report scan-enable-report check-floorplan gate-enables vt-share bus-plan

eco-checks:
	test -n "$(SPARES_USED)" || { echo "SPARES_USED names no list of spares in use"; exit 1; }
	test -f $(ECO_OUT)/final.def && test -f $(ECO_OUT)/final.odb && test -f $(ECO_OUT)/$(TOP).v && test -f $(ECO_BASE)/final.def
	mkdir -p $(ECO_OUT)/scan
	$(MAKE) -k -o $(ECO_BASE)/final.def $(ECO_CHECKS) SPARES_USED=$(SPARES_USED) \
	    FINAL=$(ECO_OUT)/final REPORT_DB=$(ECO_OUT)/final.odb FLOORPLAN_DB=$(ECO_OUT)/final.odb \
	    SPARE_REFERENCE=$(ECO_BASE)/final.def SCAN_DIR=$(ECO_OUT)/scan SCAN_NETLIST=$(ECO_OUT)/$(TOP).v \
	    REPORT_DIR=$(ECO_OUT)/reports LOG_DIR=$(ECO_OUT)/logs

# the whole sign-off on the changed layout, with its own frozen check against the base: the same cells in the same
# places and the same base layers. ECO_SYNTH is the base layout's synthesized netlist
ECO_SYNTH ?= $(SYNTH_DIR)

eco-signoff:
	$(SIGNOFF) run signoff/$(CONFIG)_eco.toml -D base=$(ECO_BASE) -D layout=$(ECO_OUT) -D synth=$(ECO_SYNTH) \
	    --out $(ECO_OUT)/signoff -j $(THREADS)

# trial: live gates near spare groups, one in each part of the core, on paths with this much slack at least, each
# taken over by the spare of its function in the nearest group. The pick writes the change file and the pins to follow
ECO_PICK_DIR ?= $(BUILD)/eco_pick
ECO_TRIAL = ECO_SETUP_FLOOR=50 ECO_HOLD_FLOOR=20 ECO_REACH=12 ECO_PARTS=4 SDC_FILE=$(FUNC_SDC)

.PHONY: eco-pick eco-slack

eco-pick: $(FAST_LIB_FILES) | $(LIB_FILES)
	@mkdir -p $(ECO_PICK_DIR)
	INPUT_DB=$(ECO_BASE)/final.odb ECO_CHANGES_OUT=$(ECO_PICK_DIR)/changes.txt ECO_PINS_OUT=$(ECO_PICK_DIR)/pins.txt \
	    $(ECO_TRIAL) $(PNR) scripts/eco_spare_paths.tcl > $(ECO_PICK_DIR)/pick.log 2>&1 \
	    || { tail -n 20 $(ECO_PICK_DIR)/pick.log; exit 1; }
	grep '^candidates\|^chosen' $(ECO_PICK_DIR)/pick.log
	cat $(ECO_PICK_DIR)/changes.txt

# setup at SS and hold at FF through each gate's output in the base and through its spare's after the ECO, in
# both modes
eco-slack: $(FAST_LIB_FILES) | $(LIB_FILES)
	@for mode in func shift; do \
	    for side in 0:before:$(ECO_BASE) 1:after:$(ECO_OUT); do \
	        column=$${side%%:*}; rest=$${side#*:}; name=$${rest%%:*}; log=$(ECO_OUT)/slack_$${mode}_$$name.log; \
	        INPUT_DB=$${rest#*:}/final.odb ECO_PINS=$(ECO_PICK_DIR)/pins.txt ECO_PIN_COLUMN=$$column \
	            SDC_FILE=constraints/$(TOP)_$$mode.sdc $(PNR) scripts/eco_spare_paths.tcl > $$log 2>&1 \
	            || { tail -n 20 $$log; exit 1; }; \
	        echo "$$mode, $$name:"; sed -n '/^pin /,$$p' $$log; \
	    done; \
	done

# the sign-off's power and drop checks on the stress bench, which keeps the scoreboard banks of both orientations
# and the queue banks busy, and the macro ports that its activity clocks in each cycle
.PHONY: stress-power stress-bench-selftest
STRESS_DIR = $(BUILD)/signoff/$(CONFIG)_stress

stress-power:
	@status=0; \
	$(SIGNOFF) run signoff/$(CONFIG)_stress.toml --only bench,power,ir --out $(STRESS_DIR) -j $(THREADS) || status=1; \
	tclsh scripts/macro_ports.tcl $(STRESS_DIR)/activity/activity.tcl || status=1; \
	exit $$status

# the bench against copies of the RTL with one fault each in the single-issue setting (release 1.4), and against
# release 1.3's RTL, which ignores packet kind 2 (the RTL with eco/single/rtl.patch taken out). Each must fail a run,
# and the unchanged RTL must pass every run. The register left out of reset starts unknown in four states, which fails
# most runs at the first pair, so a copy that keeps only a known value through reset stands beside it
.PHONY: setting-mutants
SETTING_MUTANT_DIR = $(BUILD)/setting_mutants
SETTING_BENCH = $(XCHECK_MODELS) model/pungwe_seq_model.sv tb/pungwe_seq_tb.sv
SETTING_ALL_RUNS = workload latency hazards memory barriers tables backpressure config reset random,seed=1 random,seed=2 \
    random,seed=3
SETTING_MUTANT_RUNS = latency config reset
SETTING_MUTANTS = kind reset reset-held use inverted bit

# one run on the RTL in folder $$dir, with plusargs from $$run (random,seed=1 is +test=random +seed=1), into $$log
SETTING_RUN = $(call SIM_RUN,pungwe_seq_tb,,$(SETTING_BENCH) $(addprefix $$dir/,$(notdir $(RTL_FILES)))) \
    $(BENCH_PERIOD) $$(echo +test=$$run | sed 's/,/ +/g') > $$log 2>&1

# $(1) name, $(2) file, $(3) sed script, which must change exactly one line
define setting_mutant
	mkdir -p $(SETTING_MUTANT_DIR)/$(1)
	cp rtl/*.sv $(SETTING_MUTANT_DIR)/$(1)/
	sed -e "$(3)" rtl/$(2) > $(SETTING_MUTANT_DIR)/$(1)/$(2)
	diff rtl/$(2) $(SETTING_MUTANT_DIR)/$(1)/$(2) | grep -c '^<' | grep -qx 1
endef

setting-mutants:
	rm -rf $(SETTING_MUTANT_DIR)
	mkdir -p $(SETTING_MUTANT_DIR)/unchanged $(SETTING_MUTANT_DIR)/release-1.3/rtl
	$(call setting_mutant,kind,seq_cracker.sv,s/(decode_word\[27:24\] == 4'd2)/(decode_word[27:24] == 4'd3)/)
	$(call setting_mutant,reset,seq_cracker.sv,/issue_single <= 1'b0;/d)
	$(call setting_mutant,reset-held,seq_cracker.sv,s/issue_single <= 1'b0;/issue_single <= issue_single === 1'b1;/)
	$(call setting_mutant,use,seq_issue.sv,s/pair_alone = pair_busy || single;/pair_alone = pair_busy;/)
	$(call setting_mutant,inverted,seq_issue.sv,s/pair_alone = pair_busy || single;/pair_alone = pair_busy || !single;/)
	$(call setting_mutant,bit,seq_cracker.sv,s/issue_single <= scalar\[0\];/issue_single <= scalar[1];/)
	cp rtl/*.sv $(SETTING_MUTANT_DIR)/release-1.3/rtl/
	patch -s -R -p1 -d $(SETTING_MUTANT_DIR)/release-1.3 --no-backup-if-mismatch < eco/single/rtl.patch
	@status=0; \
	dir=rtl; \
	for run in $(SETTING_ALL_RUNS); do \
	    log=$(SETTING_MUTANT_DIR)/unchanged/$$run.log; \
	    if $(SETTING_RUN) && test "$$(tail -n 1 $$log)" = 'BENCH PASS'; then echo "unchanged: $$run passed"; \
	    else echo "unchanged: $$run failed"; grep -m 3 '^error' $$log; tail -n 2 $$log; status=1; fi; \
	done; \
	for mutant in $(SETTING_MUTANTS) release-1.3; do \
	    dir=$(SETTING_MUTANT_DIR)/$$mutant; \
	    if test $$mutant = release-1.3; then dir=$$dir/rtl; fi; \
	    killed=''; \
	    for run in $(SETTING_MUTANT_RUNS); do \
	        log=$(SETTING_MUTANT_DIR)/$$mutant/$$run.log; \
	        $(SETTING_RUN); \
	        if test "$$(tail -n 1 $$log)" = 'BENCH FAIL'; then \
	            killed="$$killed $$run"; echo "$$mutant, $$run: $$(grep -m 1 '^error' $$log | cut -c 1-150)"; fi; \
	    done; \
	    if test -n "$$killed"; then echo "$$mutant: failed$$killed"; else echo "$$mutant: passed every run"; status=1; fi; \
	done; \
	exit $$status

# release 1.4's outline, pins and M9 supply straps: outline/release_1_4.def is cut by scripts/outline_cut.py from the
# final DEF of release 1.4 (r29, sha256 208b60f1), which a build of commit 53e9445 writes with make single-eco as
# build/single/eco/final.def. The sign-off's frozen check reads the cut; straps-check holds the layout's M9 supply
# straps to it, and its self-test moves one strap, which must fail
.PHONY: outline-cut straps-check straps-check-selftest
STRAPS_SELFTEST_DIR = $(BUILD)/selftest/straps

outline-cut:
	test -n "$(RELEASE_DEF)" || { echo "RELEASE_DEF names no final DEF of release 1.4"; exit 1; }
	sha256sum $(RELEASE_DEF) | grep -q '^208b60f1' || { echo "$(RELEASE_DEF) is not release 1.4's final DEF"; exit 1; }
	python3 scripts/outline_cut.py cut --def $(RELEASE_DEF) --release "release 1.4 (r29)" --macro fakeregfile_64x64 \
	    --output $(RELEASE_CUT)

# the compact layout's intended outline, pins and M9 straps, written from release 1.5's cut with the zone cuts of
# flow/settings.tcl
.PHONY: compact-cut
compact-cut:
	python3 scripts/outline_cut.py narrow --cut $(RELEASE_CUT) --west 304 --east 448 \
	    --release "release 1.5's outline, pins and straps" --output outline/compact.def

straps-check: $(FINAL).def
	python3 scripts/outline_cut.py straps --cut $(OUTLINE_CUT) --def $(FINAL).def

straps-check-selftest: $(FINAL).def
	rm -rf $(STRAPS_SELFTEST_DIR) && mkdir -p $(STRAPS_SELFTEST_DIR)
	perl -pe 'if (!$$moved && s/( M9 1600 \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)/$$1.($$2 - 1080).$$3.($$4 - 1080)/e) { $$moved = 1 }' \
	    $(FINAL).def > $(STRAPS_SELFTEST_DIR)/moved.def
	test $$(diff $(FINAL).def $(STRAPS_SELFTEST_DIR)/moved.def | grep -c '^>') = 1
	if python3 scripts/outline_cut.py straps --cut $(OUTLINE_CUT) --def $(STRAPS_SELFTEST_DIR)/moved.def \
	    > $(STRAPS_SELFTEST_DIR)/straps.txt 2>&1; then echo "the strap check passed a moved M9 strap"; exit 1; fi
	grep '^FAIL' $(STRAPS_SELFTEST_DIR)/straps.txt
	@echo "the strap check failed on a moved M9 strap, as it must"

# cell area over row area in the zone west of the macros, the macro band and the zone east of them
.PHONY: zone-utilization
ZONE_DEF ?= $(FINAL).def

zone-utilization:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/zone_utilization.py --def $(ZONE_DEF) --macro fakeregfile_64x64 --csv $(REPORT_DIR)/zones.csv \
	    $(CELL_LEFS) $(MACRO_LEFS)

# each own check that is bound to an outline, on this layout against the other layout's outline, placement or power
# table, where it must fail: the floorplan check with this layout's outline on the other's placed database, the
# strap and hand-off outline checks against the other's cut, the spare check against the other's placement, and the
# drop at the bound with the other's power table. Both layouts must be built, signed off and handed off first
.PHONY: cross-layout
OTHER_BUILD = $(if $(filter compact,$(LAYOUT)),build,build/compact)
OTHER_CONFIG = $(if $(filter compact,$(LAYOUT)),pungwe_seq,pungwe_seq_compact)
OTHER_CUT = $(if $(filter compact,$(LAYOUT)),$(RELEASE_CUT),outline/compact.def)
CROSS_DIR = $(BUILD)/selftest/cross

cross-layout: $(TYPICAL_LIB_FILES) | $(LIB_FILES)
	rm -rf $(CROSS_DIR) && mkdir -p $(CROSS_DIR)
	test -f $(OTHER_BUILD)/flow/3_4_detail.odb && test -f $(OTHER_BUILD)/flow/3_4_detail.def
	test -f $(OTHER_BUILD)/signoff/$(OTHER_CONFIG)/power/instances.tsv && test -f $(HANDOFF_DIR)/$(TOP).lef
	@if INPUT_DB=$(OTHER_BUILD)/flow/3_4_detail.odb $(PNR) scripts/check_floorplan.tcl > $(CROSS_DIR)/floorplan.log 2>&1; then \
	    echo "the floorplan check passed the $(LAYOUT) outline on $(OTHER_BUILD)"; exit 1; fi
	grep '^FAIL outline' $(CROSS_DIR)/floorplan.log
	@if python3 scripts/outline_cut.py straps --cut $(OTHER_CUT) --def $(FINAL).def > $(CROSS_DIR)/straps.log 2>&1; then \
	    echo "the strap check passed $(FINAL).def against $(OTHER_CUT)"; exit 1; fi
	tail -n 1 $(CROSS_DIR)/straps.log | grep '^outline_cut: FAIL [1-9][0-9]* M9 supply straps differ'
	@if python3 scripts/lef_outline.py --macro $(TOP) --cut $(OTHER_CUT) --lef $(HANDOFF_DIR)/$(TOP).lef > $(CROSS_DIR)/lef.log 2>&1; then \
	    echo "the hand-off outline check passed against $(OTHER_CUT)"; exit 1; fi
	grep -m 3 '^FAIL' $(CROSS_DIR)/lef.log
	@if python3 scripts/spare_check.py --settings flow/settings.tcl --reference $(OTHER_BUILD)/flow/3_4_detail.def \
	    --def $(FINAL).def $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(CROSS_DIR)/spares.log 2>&1; then echo "the spare check passed against $(OTHER_BUILD)"; exit 1; fi
	grep -m 3 '^FAIL' $(CROSS_DIR)/spares.log
	@if $(call ir_run,$(OTHER_BUILD)/signoff/$(OTHER_CONFIG)/power/instances.tsv,$(LIMITS_FILE),bound,$(CROSS_DIR)/ir); then \
	    echo "the drop check passed with the power table of $(OTHER_BUILD)"; exit 1; fi
	grep -m 1 'has no power entry' $(CROSS_DIR)/ir.log
	@echo "every outline-bound check failed on the other layout's outline, as it must"

# setup at SS on the placed database, with the clock gates at their estimated early latency (flow/gate_latency.tcl),
# every failing endpoint grouped by class (scripts/timing_classes.py); TRIAL_DB names another placed database, and
# SLACK_MAX=50 lists the endpoints under 50 ps instead
.PHONY: trial-timing
TRIAL_DB ?= $(PLACED).odb
TRIAL_DIR ?= $(REPORT_DIR)/trial

trial-timing: | $(LIB_FILES)
	@mkdir -p $(TRIAL_DIR)
	INPUT_DB=$(TRIAL_DB) SDC_FILE=$(FUNC_SDC) SLACK_MAX=$(or $(SLACK_MAX),0) OUTPUT_FILE=$(TRIAL_DIR)/failing.tsv REPORT_FILE=$(TRIAL_DIR)/paths.rpt \
	    $(PNR) scripts/trial_timing.tcl > $(TRIAL_DIR)/trial_timing.log 2>&1 || { tail -20 $(TRIAL_DIR)/trial_timing.log; exit 1; }
	grep -e '^clock gates' -e '^failing' $(TRIAL_DIR)/trial_timing.log
	python3 scripts/timing_classes.py $(TRIAL_DIR)/failing.tsv | tee $(TRIAL_DIR)/classes.txt

# the hand-off LEF's outline and signal pins against release 1.4's (the cut in outline/); the self-test moves one pin
# by one track in a copy of the LEF, which must fail
.PHONY: handoff-outline handoff-outline-selftest
LEF_OUTLINE = python3 scripts/lef_outline.py --macro $(TOP) --cut $(OUTLINE_CUT)

handoff-outline: $(HANDOFF_DIR)/$(TOP).lef scripts/lef_outline.py
	$(LEF_OUTLINE) --lef $(HANDOFF_DIR)/$(TOP).lef

handoff-outline-selftest: $(HANDOFF_DIR)/$(TOP).lef scripts/lef_outline.py
	@mkdir -p $(BUILD)/selftest/lef_outline
	sed 's/RECT  0 107.328 0.07 107.36 ;/RECT  0 107.376 0.07 107.408 ;/' $(HANDOFF_DIR)/$(TOP).lef > $(BUILD)/selftest/lef_outline/moved.lef
	test $$(diff $(HANDOFF_DIR)/$(TOP).lef $(BUILD)/selftest/lef_outline/moved.lef | grep -c '^>') = 1
	if $(LEF_OUTLINE) --lef $(BUILD)/selftest/lef_outline/moved.lef > $(BUILD)/selftest/lef_outline/check.txt 2>&1; then \
	    echo "the outline check passed a LEF with a moved pin"; exit 1; fi
	grep '^FAIL pin in_valid\[0\]' $(BUILD)/selftest/lef_outline/check.txt
	@echo "the outline check failed on a LEF with a moved pin, as it must"
