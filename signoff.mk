# SIGN-OFF
# Every level to GDS, the sign-off command on each, then the project's own
# checks. The partition is signed off first, since the top's levels check
# needs its whole run. SIGNOFF_FLAGS passes --record or --release to both.
SIGNOFF_FLAGS ?=
G := $(BUILD)/$(GROUP)
T := $(BUILD)/$(TOP)
CHECKS ?= build/checks

.PHONY: signoff signoff-group checks checks-group checks-top checks-flat handoff drc-extra-top antenna-strict

signoff: signoff-group signoff-top checks
signoff-top: | signoff-group

signoff-group: $(G)/final.gds $(G)/$(GROUP).lef
	signoff run signoff/$(GROUP).toml $(SIGNOFF_FLAGS)

checks: checks-group checks-top checks-flat

checks-group: $(G)/final.odb $(G)/final.gds
	scripts/utilization.sh --odb $(G)/pdn.odb --out $(CHECKS)/utilization
	scripts/clock_tree.sh --odb $(G)/final.odb --spef $(G)/final_CORNER.spef --scope partition \
		--mode func=flow/$(GROUP)/func.sdc --mode shift=flow/$(GROUP)/shift.sdc --out $(CHECKS)/clock_tree/$(GROUP)
	scripts/hold_buffers.sh --odb $(G)/final.odb --spef $(G)/final_fast.spef --sdc flow/$(GROUP)/func.sdc \
		--out $(CHECKS)/hold_buffers/$(GROUP)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(G)/final.v --top $(GROUP) --chains $(G)/reports/chains.txt \
		--out $(CHECKS)/scan_shift/$(GROUP)
	scripts/four_state.sh --group-netlist $(G)/final.v --out $(CHECKS)/four_state_netlist
	scripts/four_state.sh --out $(CHECKS)/four_state

checks-top: $(T)/final.odb $(T)/final.gds $(T)/final_typ.spef
	scripts/hold_buffers.sh --odb $(T)/final.odb --spef $(T)/final_fast.spef --sdc flow/$(TOP)/func.sdc \
		--liberty $(G)/$(GROUP)_fast.lib --out $(CHECKS)/hold_buffers/$(TOP)
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(T)/final.gds --report $(CHECKS)/topmetal2_spacing.txt
	scripts/antenna_strict.sh $(T)/final.gds $(TOP) $(CHECKS)/antenna_strict
	LEVEL=$(TOP) ODB=$(T)/place.odb CHAINS=$(T)/reports/chains.txt $(OPENROAD) scripts/floorplan_targets.tcl
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(T)/final.v --netlist $(G)/final.v --top $(TOP) \
		--chains $(T)/reports/chains.txt --group-chains $(G)/reports/chains.txt --out $(CHECKS)/scan_shift/$(TOP)

FLAT_SPEF := $(T)/final_CORNER.spef u_group0=$(G)/final_CORNER.spef u_group1=$(G)/final_CORNER.spef \
	u_group2=$(G)/final_CORNER.spef u_group3=$(G)/final_CORNER.spef

checks-flat: $(T)/final.odb $(T)/final_typ.spef $(G)/final.odb
	scripts/flat_timing.sh --verilog "$(T)/final.v $(G)/final.v" --top $(TOP) --spef "$(FLAT_SPEF)" \
		--mode func=flow/$(TOP)/func.sdc --mode shift=flow/$(TOP)/shift.sdc --out $(CHECKS)/flat_timing
	scripts/clock_tree.sh --verilog "$(T)/final.v $(G)/final.v" --top $(TOP) --spef "$(FLAT_SPEF)" --scope flat \
		--mode func=flow/$(TOP)/func.sdc --mode shift=flow/$(TOP)/shift.sdc --out $(CHECKS)/clock_tree/flat

# HAND-OFF VIEWS
# GDS, abstracts, timing models, netlists, parasitics, constraints per mode,
# pin orders and hold-buffer reports of both levels, for chip integration.
HANDOFF := build/handoff

handoff: $(G)/final.gds $(G)/$(GROUP).lef $(T)/final.gds $(T)/final_typ.spef
	scripts/handoff.sh --out $(HANDOFF)

# EXTRA DRC RULES
# The kit's extra rules on the merged top, which sign-off leaves out above
# 10,000 cells. It takes one to two hours on one thread, so it stays out of
# the sign-off target.
drc-extra-top: $(T)/final.gds
	scripts/drc_extra.sh $(T)/final.gds $(TOP) $(CHECKS)/drc_extra

# STRICTER ANTENNA DECK
# The kit's antenna deck with a diode or driver counted only from the layer
# that joins it to the gate, on the merged top. It takes about seven minutes,
# and checks-top runs it too.
antenna-strict: $(T)/final.gds
	scripts/antenna_strict.sh $(T)/final.gds $(TOP) $(CHECKS)/antenna_strict
