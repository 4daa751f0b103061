SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build/flow
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
export QT_QPA_PLATFORM := offscreen

# Source files keep the date of their last content change, so that a fresh
# checkout does not rebuild stages whose inputs are unchanged.
SOURCE_DATES := $(shell python3 scripts/source_dates.py || echo failed)
ifneq ($(SOURCE_DATES),)
$(error scripts/source_dates.py failed)
endif

GROUP := straw_group
TOP := jodhpur_src

RTL_GROUP := $(wildcard rtl/jodhpur_pkg.sv rtl/lib/*.sv rtl/group/*.sv)
RTL_TOP := $(RTL_GROUP) $(wildcard rtl/top/*.sv)

.PHONY: place synth-group floorplan-group scan-group pdn-group place-group abstract-group
.PHONY: cts-group repair-group global-route-group route-group final-group gds-group views-group report-group
.PHONY: synth-top floorplan-top scan-top pdn-top place-top ci-flow clean-flow

place: place-group place-top

# SYNTHESIS
# ORFS runs synthesis only. Every later stage is our own Tcl.
orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

$(BUILD)/%/synth.v: flow/%/config.mk
	mkdir -p $(@D)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_DIR=$(CURDIR) \
		WORK_HOME=$(CURDIR)/$(BUILD)/$*/orfs NUM_CORES=$(NUM_CORES) \
		$(CURDIR)/$(call orfs_results,$*)/1_2_yosys.v
	cp $(call orfs_results,$*)/1_2_yosys.v $@

# The partition's constraints enter at the clock tree, since synthesis takes
# its period from config.mk and placement uses them for setup weights only.
$(BUILD)/$(GROUP)/synth.v: $(RTL_GROUP)
$(BUILD)/$(TOP)/synth.v: $(RTL_TOP) flow/$(TOP)/func.sdc

# STAGES
# Each stage reads the previous stage's database and writes its own.
stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) $(3) \
	$(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(basename $(notdir $(2)))$(4).log

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/setup.tcl flow/%/floorplan.tcl
	$(call stage,$*,flow/$*/floorplan.tcl)

$(BUILD)/$(TOP)/floorplan.odb: flow/$(TOP)/func.sdc

# The top places its units by region and its port buffers by script.
$(BUILD)/$(TOP)/place_global.odb: $(BUILD)/$(TOP)/pdn.odb flow/$(TOP)/global_place.tcl flow/$(TOP)/regions.tcl \
		flow/$(TOP)/wire_rc.tcl flow/stitch.tcl
	$(call stage,$(TOP),flow/$(TOP)/global_place.tcl)

$(BUILD)/$(TOP)/place.odb: $(BUILD)/$(TOP)/place_global.odb flow/$(TOP)/place.tcl flow/$(TOP)/port_buffers.tcl \
		flow/$(TOP)/wire_rc.tcl
	$(call stage,$(TOP),flow/$(TOP)/place.tcl)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/scan.tcl
	$(call stage,$*,flow/scan.tcl)

$(BUILD)/%/pdn.odb: $(BUILD)/%/scan.odb flow/%/pdn.tcl
	$(call stage,$*,flow/$*/pdn.tcl)

$(BUILD)/%/place_global.odb: $(BUILD)/%/pdn.odb flow/global_place.tcl flow/stitch.tcl flow/spares.tcl
	$(call stage,$*,flow/global_place.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/place_global.odb flow/place.tcl
	$(call stage,$*,flow/place.tcl)

# The top places the partition by its abstract and times it by its views.
# Each view is written in a session of its own, so that no corner leaks into
# another's clock-to-output.
$(BUILD)/$(GROUP)/views/$(GROUP).lef: $(BUILD)/$(GROUP)/place.odb flow/abstract.tcl
	$(call stage,$(GROUP),flow/abstract.tcl,CORNERS=slow,_slow)
	$(call stage,$(GROUP),flow/abstract.tcl,CORNERS=typ,_typ)
	$(call stage,$(GROUP),flow/abstract.tcl,CORNERS=fast,_fast)

$(BUILD)/$(TOP)/floorplan.odb: $(BUILD)/$(GROUP)/views/$(GROUP).lef

# PARTITION BACK END
# Each repair and report session holds one mode, the functional one first.
GROUP_BUILD := $(BUILD)/$(GROUP)
GROUP_SDC := flow/$(GROUP)/func.sdc flow/$(GROUP)/shift.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

$(GROUP_BUILD)/cts.odb: $(GROUP_BUILD)/place.odb flow/cts.tcl $(GROUP_SDC)
	$(call stage,$(GROUP),flow/cts.tcl)

$(GROUP_BUILD)/repair.odb: $(GROUP_BUILD)/cts.odb flow/repair.tcl flow/timing.tcl $(GROUP_SDC)
	$(call stage,$(GROUP),flow/repair.tcl,MODE=func,_func)
	$(call stage,$(GROUP),flow/repair.tcl,MODE=shift,_shift)

$(GROUP_BUILD)/global_route.odb: $(GROUP_BUILD)/repair.odb flow/global_route.tcl
	$(call stage,$(GROUP),flow/global_route.tcl)

$(GROUP_BUILD)/route.odb: $(GROUP_BUILD)/global_route.odb flow/route.tcl
	$(call stage,$(GROUP),flow/route.tcl)

$(GROUP_BUILD)/final.odb: $(GROUP_BUILD)/route.odb flow/finish.tcl
	$(call stage,$(GROUP),flow/finish.tcl)

# The layout is streamed by KLayout from the DEF, with the LEF paths of its
# technology file counted from the DEF's folder.
$(GROUP_BUILD)/final.gds: $(GROUP_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $(GROUP_BUILD)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef) \
		--reference-dir $(GROUP_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(GROUP) -rd in_def=$(GROUP_BUILD)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(GROUP_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(GROUP_BUILD)/logs/gds.log

# Hand-off views for the top, one corner a session.
$(GROUP_BUILD)/$(GROUP).lef: $(GROUP_BUILD)/final.odb flow/views.tcl
	$(call stage,$(GROUP),flow/views.tcl,CORNERS=slow,_slow)
	$(call stage,$(GROUP),flow/views.tcl,CORNERS=typ,_typ)
	$(call stage,$(GROUP),flow/views.tcl,CORNERS=fast,_fast)

$(GROUP_BUILD)/reports/final_shift.rpt: $(GROUP_BUILD)/final.odb flow/report.tcl
	$(call stage,$(GROUP),flow/report.tcl,MODE=func,_func)
	$(call stage,$(GROUP),flow/report.tcl,MODE=shift,_shift)

synth-group: $(BUILD)/$(GROUP)/synth.v
floorplan-group: $(BUILD)/$(GROUP)/floorplan.odb
scan-group: $(BUILD)/$(GROUP)/scan.odb
pdn-group: $(BUILD)/$(GROUP)/pdn.odb
place-group: $(BUILD)/$(GROUP)/place.odb
abstract-group: $(BUILD)/$(GROUP)/views/$(GROUP).lef
cts-group: $(GROUP_BUILD)/cts.odb
repair-group: $(GROUP_BUILD)/repair.odb
global-route-group: $(GROUP_BUILD)/global_route.odb
route-group: $(GROUP_BUILD)/route.odb
final-group: $(GROUP_BUILD)/final.odb
gds-group: $(GROUP_BUILD)/final.gds
views-group: $(GROUP_BUILD)/$(GROUP).lef
report-group: $(GROUP_BUILD)/reports/final_shift.rpt

synth-top: $(BUILD)/$(TOP)/synth.v
floorplan-top: $(BUILD)/$(TOP)/floorplan.odb
scan-top: $(BUILD)/$(TOP)/scan.odb
pdn-top: $(BUILD)/$(TOP)/pdn.odb
place-top: $(BUILD)/$(TOP)/place.odb

# CI
# The partition through global placement, judged in both modes.
ci-flow: $(BUILD)/$(GROUP)/place_global.odb flow/check.tcl flow/$(GROUP)/shift.sdc
	$(call stage,$(GROUP),flow/check.tcl,MODE=func,_func)
	$(call stage,$(GROUP),flow/check.tcl,MODE=shift,_shift)

# CONTINUOUS INTEGRATION
include ci.mk
include lockstep.mk

# SIGN-OFF AND HAND-OFF
include signoff.mk

# TOP LEVEL BACK END
-include flow/jodhpur_src/backend.mk

clean-flow:
	rm -rf $(BUILD)
