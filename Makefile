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
.PHONY: synth-top floorplan-top scan-top pdn-top place-top ci-flow clean-flow

place: place-group place-top

# SYNTHESIS
# ORFS runs synthesis only. Every later stage is our own Tcl.
orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

$(BUILD)/%/synth.v: flow/%/config.mk flow/%/func.sdc
	mkdir -p $(@D)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_DIR=$(CURDIR) \
		WORK_HOME=$(CURDIR)/$(BUILD)/$*/orfs NUM_CORES=$(NUM_CORES) \
		$(CURDIR)/$(call orfs_results,$*)/1_2_yosys.v
	cp $(call orfs_results,$*)/1_2_yosys.v $@

$(BUILD)/$(GROUP)/synth.v: $(RTL_GROUP)
$(BUILD)/$(TOP)/synth.v: $(RTL_TOP)

# STAGES
# Each stage reads the previous stage's database and writes its own.
stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) $(3) \
	$(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(basename $(notdir $(2)))$(4).log

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/setup.tcl flow/%/floorplan.tcl flow/%/func.sdc
	$(call stage,$*,flow/$*/floorplan.tcl)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/scan.tcl
	$(call stage,$*,flow/scan.tcl)

$(BUILD)/%/pdn.odb: $(BUILD)/%/scan.odb flow/%/pdn.tcl
	$(call stage,$*,flow/$*/pdn.tcl)

$(BUILD)/%/place_global.odb: $(BUILD)/%/pdn.odb flow/global_place.tcl flow/stitch.tcl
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

synth-group: $(BUILD)/$(GROUP)/synth.v
floorplan-group: $(BUILD)/$(GROUP)/floorplan.odb
scan-group: $(BUILD)/$(GROUP)/scan.odb
pdn-group: $(BUILD)/$(GROUP)/pdn.odb
place-group: $(BUILD)/$(GROUP)/place.odb
abstract-group: $(BUILD)/$(GROUP)/views/$(GROUP).lef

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

# TOP LEVEL BACK END
-include flow/jodhpur_src/backend.mk

clean-flow:
	rm -rf $(BUILD)
