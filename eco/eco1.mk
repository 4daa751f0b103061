# ECO 1: RING PARITY ERROR COUNT (RELEASE 1.1)
# The patched sources are a copy of release 1.0's with the patches in eco/
# applied. The patched top is resynthesized, and its changed registers' cones
# are brought into release 1.0's routed top database, which stays as make
# builds it.
ECO1_LEVEL := $(TOP)_eco1
ECO1 := $(BUILD)/$(ECO1_LEVEL)
ECO1_SOURCE := build/eco1/src
ECO1_STAGE = $(call stage,$(ECO1_LEVEL),$(1),$(2),$(3))
ECO1_PATCHES := $(wildcard eco/eco1_*.patch)
ECO1_STAGES := flow/$(TOP)/eco1/patch.tcl flow/$(TOP)/eco1/repair_new.tcl flow/$(TOP)/setup.tcl

.PHONY: eco1-source synth-eco1 eco1 finish-eco1 eco1-frozen picture-eco1

$(ECO1_SOURCE)/design.json: eco/eco1_source.sh $(ECO1_PATCHES) $(RTL_TOP) design.json \
		$(wildcard tb/*.sv tests/cases/* model/*.py)
	eco/eco1_source.sh $(ECO1_SOURCE)

# SYNTHESIS
# The same flow configuration as release 1.0, on the patched RTL.
$(ECO1)/synth.v: $(ECO1_SOURCE)/design.json flow/$(TOP)/config.mk flow/$(TOP)/func.sdc
	mkdir -p $(@D)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk PROJECT_DIR=$(CURDIR) \
		WORK_HOME=$(CURDIR)/$(ECO1)/orfs NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$$(for dir in lib group top; do LC_ALL=C ls -1 $(CURDIR)/$(ECO1_SOURCE)/rtl/$$dir/*.sv; done | \
			sed '1i $(CURDIR)/$(ECO1_SOURCE)/rtl/jodhpur_pkg.sv' | tr '\n' ' ')" \
		$(CURDIR)/$(ECO1)/orfs/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v
	cp $(ECO1)/orfs/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v $@

# CONE
# The registers whose next state the patch changes: the new ones, found by
# name, and the reply word, whose value now includes the count and whose
# rejected flag now admits 0x06.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

$(ECO1)/cone.json: $(ECO1)/synth.v $(TOP_BUILD)/final.v flow/$(TOP)/eco1/cone.py
	python3 flow/$(TOP)/eco1/cone.py --released $(TOP_BUILD)/final.v --patched $(ECO1)/synth.v \
		--liberty $(PLATFORM_LIB) --liberty $(BUILD)/$(GROUP)/$(GROUP)_slow.lib \
		$(foreach macro,$(SRAMS),--liberty $(SRAM_LIB)/$(macro)_slow_1p08V_125C.lib) \
		--changed 'u_config_registers/reply_word*' --out $@

# PATCH, PLACEMENT AND ROUTE
# The cone's cells go into free sites with every released cell locked, the
# new registers join a clk_core leaf and chain 13, and only the nets whose
# pins changed are routed again.
$(ECO1)/eco1_route.odb: $(ECO1)/cone.json $(TOP_BUILD)/final.odb $(ECO1_STAGES)
	$(call ECO1_STAGE,flow/$(TOP)/eco1/patch.tcl,START=$(TOP_BUILD)/final.odb CONE=$(ECO1)/cone.json \
		CHAINS=$(TOP_BUILD)/reports/chains.txt OUTPUT=eco1_route)

# REPAIR
# Rounds on the extracted layout, as in the release flow: extraction in a
# session of its own, func with the slow and fast corners, then shift hold,
# then the detailed route of the changed nets. The first round sizes the
# cells on wires that the placement estimate had too short, and each later
# round sizes again on the previous round's own routes. After three rounds
# sign-off read +0.086 ns on the clk_bx request's maximum delay and the flat
# check -0.054 ns; a fourth round gave +0.110 ns flat.
ECO1_ROUNDS := 1 2 3 4

define eco1_round
$$(ECO1)/eco1_round$(1).odb: $$(ECO1)/$(2).odb flow/$$(TOP)/eco.tcl flow/$$(TOP)/eco1/repair.tcl flow/$$(TOP)/eco1/repair_new.tcl
	$$(call ECO1_STAGE,flow/$$(TOP)/eco.tcl,MODE=func INPUT=$(2) EXTRACT=1,_$(1)_extract)
	$$(call ECO1_STAGE,flow/$$(TOP)/eco1/repair.tcl,MODE=func INPUT=$(2) SPEF=$(2) OUTPUT=eco1_round$(1)_func,_$(1)_func)
	$$(call ECO1_STAGE,flow/$$(TOP)/eco1/repair.tcl,MODE=shift INPUT=eco1_round$(1)_func SPEF=$(2) \
		OUTPUT=eco1_round$(1)_shift FINISH=eco1_round$(1),_$(1)_shift)
endef
$(foreach round,$(ECO1_ROUNDS),$(eval $(call eco1_round,$(round),$(if $(filter 1,$(round)),eco1_route,eco1_round$(shell expr $(round) - 1)))))

# ANTENNAS, DATABASE AND NETLIST
$(ECO1)/final.odb: $(ECO1)/eco1_round$(lastword $(ECO1_ROUNDS)).odb flow/$(TOP)/eco1/finish.tcl
	$(call ECO1_STAGE,flow/$(TOP)/eco1/finish.tcl,INPUT=eco1_round$(lastword $(ECO1_ROUNDS)))

$(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/final.odb

# GDS AND PARASITICS
$(ECO1)/klayout.lyt: $(GROUP_LEF)
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --reference-dir $(ECO1) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(abspath $(GROUP_LEF))

$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1)/klayout.lyt $(GROUP_GDS)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(ECO1)/final.def -rd seal_file="" -rd out_file=$@ \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(GROUP_GDS)" \
		-rd tech_file=$(ECO1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/logs/gds.log

$(ECO1)/final_typ.spef: $(ECO1)/final.odb flow/$(TOP)/parasitics.tcl
	$(call ECO1_STAGE,flow/$(TOP)/parasitics.tcl)

$(ECO1)/final_slow.spef $(ECO1)/final_fast.spef: $(ECO1)/final_typ.spef

# FROZEN TABLE
# The sign-off configuration's [frozen] table lists the released cells that
# the stage removed. It is committed, and renewed by hand when the stage's
# list changes.
eco1-frozen: $(ECO1)/final.odb flow/$(TOP)/eco1/frozen_table.py
	python3 flow/$(TOP)/eco1/frozen_table.py --removed $(ECO1)/reports/removed_cells.txt \
		--start $(TOP_BUILD)/final.odb --out signoff/$(TOP)_eco1_frozen.toml

# PICTURE
# The configuration registers' area with the ECO's cells highlighted, for
# the run record.
$(ECO1)/reports/eco1.png: $(ECO1)/final.odb flow/$(TOP)/eco1/picture.tcl
	LEVEL=$(ECO1_LEVEL) BUILD_DIR=$(ECO1) FLOW_HOME=$(FLOW_HOME) openroad -no_init -gui -exit flow/$(TOP)/eco1/picture.tcl \
		> $(ECO1)/logs/picture.log 2>&1

picture-eco1: $(ECO1)/reports/eco1.png

eco1-source: $(ECO1_SOURCE)/design.json
synth-eco1: $(ECO1)/synth.v
eco1: $(ECO1)/final.odb
finish-eco1: $(ECO1)/final.gds $(ECO1)/final_typ.spef
