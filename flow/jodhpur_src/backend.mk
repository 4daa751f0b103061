# TOP LEVEL BACK END
# The top's tree, routing and views. Each repair mode has a session of its
# own, and the forwarded uplink clock is judged with one corner loaded.
TOP_BUILD := $(BUILD)/$(TOP)
TOP_STAGE = $(call stage,$(TOP),$(1),$(2),$(3))
GROUP_FINAL := $(BUILD)/$(GROUP)/$(GROUP).lef $(BUILD)/$(GROUP)/$(GROUP)_slow.lib \
	$(BUILD)/$(GROUP)/$(GROUP)_typ.lib $(BUILD)/$(GROUP)/$(GROUP)_fast.lib
GROUP_GDS := $(BUILD)/$(GROUP)/final.gds

# The partition's views are written together with its abstract.
$(BUILD)/$(GROUP)/$(GROUP)_slow.lib $(BUILD)/$(GROUP)/$(GROUP)_typ.lib $(BUILD)/$(GROUP)/$(GROUP)_fast.lib: \
		$(BUILD)/$(GROUP)/$(GROUP).lef

.PHONY: cts-top route-top eco-top finish-top congestion-top picture-top signoff-top signoff-quick-top

# The top is floorplanned on the routed partition's abstract and views.
$(TOP_BUILD)/floorplan.odb: $(GROUP_FINAL)
$(TOP_BUILD)/place_global.odb: flow/spares.tcl

$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/place.odb flow/$(TOP)/setup.tcl flow/$(TOP)/cts.tcl flow/$(TOP)/clock_report.tcl \
		flow/$(TOP)/balance.tcl flow/$(TOP)/wire_rc.tcl $(GROUP_FINAL)
	$(call TOP_STAGE,flow/$(TOP)/cts.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_tree.odb flow/$(TOP)/repair.tcl flow/$(TOP)/wire_rc.tcl flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc
	$(call TOP_STAGE,flow/$(TOP)/repair.tcl,MODE=func INPUT=cts_tree OUTPUT=cts_func,_func)
	$(call TOP_STAGE,flow/$(TOP)/repair.tcl,MODE=shift INPUT=cts_func OUTPUT=cts_shift,_shift)
	$(call TOP_STAGE,flow/$(TOP)/repair.tcl,MODE=func CORNERS=fast INPUT=cts_shift OUTPUT=cts,_uplink)

$(TOP_BUILD)/route_global.odb: $(TOP_BUILD)/cts.odb flow/$(TOP)/global_route.tcl
	$(call TOP_STAGE,flow/$(TOP)/global_route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route_global.odb flow/$(TOP)/detail_route.tcl flow/$(TOP)/route_again.tcl
	$(call TOP_STAGE,flow/$(TOP)/detail_route.tcl)

# ECO
# Slew, capacitance, setup, hold and the clock balance are repaired on the
# extracted routed layout. A round extracts its input, splits clock buffers
# over the fanout limit, rebalances the clock taps and repairs func with the
# slow and fast corners loaded, adds shift hold cells, adds hold cells on the
# uplink data with the fast corner alone, and routes the changed nets. Each
# session logs its figures in a
# report of its own, and a further round extracts the previous one's output,
# so that every buffer and clock delay cell is judged on its routed wire.
# Three rounds run: after two, one setup endpoint (-0.057 ns) and one
# uplink output hold (-0.005 ns) were left that the second round's own
# estimate had read as met, and only a round on the second one's
# extraction sees them. A last session repairs antennas and writes the
# database, layout and netlist.
ECO_SOURCES := flow/$(TOP)/eco.tcl flow/$(TOP)/route_again.tcl flow/$(TOP)/balance.tcl flow/$(TOP)/clock_report.tcl flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc
ECO_ROUNDS := 1 2 3

define eco_round
$$(TOP_BUILD)/eco_$(1).odb: $$(TOP_BUILD)/$(2).odb $$(ECO_SOURCES)
	$$(call TOP_STAGE,flow/$$(TOP)/eco.tcl,MODE=func INPUT=$(2) EXTRACT=1,_$(1)_extract)
	$$(call TOP_STAGE,flow/$$(TOP)/eco.tcl,MODE=func INPUT=$(2) OUTPUT=eco_$(1)_func$(if $(filter $(1),$(lastword $(ECO_ROUNDS))), BALANCE=0),_$(1)_func)
	$$(call TOP_STAGE,flow/$$(TOP)/eco.tcl,MODE=shift INPUT=eco_$(1)_func SPEF=$(2) OUTPUT=eco_$(1)_shift,_$(1)_shift)
	$$(call TOP_STAGE,flow/$$(TOP)/eco.tcl,MODE=func CORNERS=fast UPLINK=1 INPUT=eco_$(1)_shift SPEF=$(2) OUTPUT=eco_$(1)_uplink FINISH=eco_$(1),_$(1)_uplink)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),route,eco_$(shell expr $(round) - 1)))))

# A last session only resizes cells on the last round's extraction.
ECO_LAST := eco_$(lastword $(ECO_ROUNDS))
$(TOP_BUILD)/eco_size.odb: $(TOP_BUILD)/$(ECO_LAST).odb $(ECO_SOURCES)
	$(call TOP_STAGE,flow/$(TOP)/eco.tcl,MODE=func INPUT=$(ECO_LAST) EXTRACT=1,_size_extract)
	$(call TOP_STAGE,flow/$(TOP)/eco.tcl,MODE=func INPUT=$(ECO_LAST) SIZE_ONLY=1 OUTPUT=eco_size_func FINISH=eco_size,_size)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco_size.odb
	$(call TOP_STAGE,flow/$(TOP)/eco.tcl,MODE=func INPUT=eco_size ANTENNA=1,_antenna)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# GDS
# The routed top is streamed with the cells', the SRAMs' and the partition's
# layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GROUP_LEF := $(BUILD)/$(GROUP)/$(GROUP).lef

$(TOP_BUILD)/klayout.lyt: $(GROUP_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --reference-dir $(TOP_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(abspath $(GROUP_LEF))

# The SRAM's layout keeps its bit cells as empty LEF cells.
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(GROUP_GDS)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(TOP_BUILD)/final.def -rd seal_file="" -rd out_file=$@ \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(GROUP_GDS)" \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log

# PARASITICS
# For the project's own checks. Sign-off extracts its own.
$(TOP_BUILD)/final_typ.spef: $(TOP_BUILD)/final.odb flow/$(TOP)/parasitics.tcl
	$(call TOP_STAGE,flow/$(TOP)/parasitics.tcl)

$(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef: $(TOP_BUILD)/final_typ.spef

cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/final.odb
finish-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final_typ.spef

# SIGN-OFF
# The configuration takes both levels' layout folders from the build.
TOP_SIGNOFF_VARS = -D layout=$(TOP_BUILD) -D group=$(BUILD)/$(GROUP)

signoff-quick-top: $(TOP_BUILD)/final.gds
	signoff run signoff/$(TOP).toml --only timing,layout --out build/signoff_runs/top_quick $(TOP_SIGNOFF_VARS)

signoff-top: $(TOP_BUILD)/final.gds
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) $(TOP_SIGNOFF_VARS)

# LAYOUT PICTURE
$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/final.odb flow/$(TOP)/picture.tcl
	$(call TOP_STAGE,flow/$(TOP)/picture.tcl)

picture-top: $(TOP_BUILD)/reports/final.png

# ROUTING CONGESTION MAP
$(TOP_BUILD)/reports/congestion.png: $(TOP_BUILD)/route_global.odb flow/$(TOP)/congestion.tcl
	$(call TOP_STAGE,flow/$(TOP)/congestion.tcl)

congestion-top: $(TOP_BUILD)/reports/congestion.png

