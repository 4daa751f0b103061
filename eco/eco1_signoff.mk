# RELEASE 1.1 SIGN-OFF
# The ECO's layout is checked like the release top, against the unchanged
# partition. ECO1_BUILD can point the own checks and the hand-off at
# another top layout.
ECO1_BUILD := $(ECO1)
ECO1_CHECKS := build/checks_eco1
ECO1_HANDOFF := build/handoff_eco1

.PHONY: signoff-eco1 checks-eco1 handoff-eco1 ci-function-eco1

# SIGN-OFF
signoff-eco1: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_SOURCE)/design.json | signoff-group
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS)

# OWN CHECKS
# The floorplan targets are read from the final database, since the ECO has
# no placement stage of its own and its new cells must keep out of the
# halos too. The hold cells of every repair round are counted, whatever
# their prefix.
ECO1_FLAT_SPEF := $(ECO1_BUILD)/final_CORNER.spef u_group0=$(GROUP_BUILD)/final_CORNER.spef \
	u_group1=$(GROUP_BUILD)/final_CORNER.spef u_group2=$(GROUP_BUILD)/final_CORNER.spef u_group3=$(GROUP_BUILD)/final_CORNER.spef
ECO1_MODES := --mode func=flow/$(TOP)/func.sdc --mode shift=flow/$(TOP)/shift.sdc

checks-eco1: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final_typ.spef $(GROUP_BUILD)/final.odb
	scripts/flat_timing.sh --verilog "$(ECO1_BUILD)/final.v $(GROUP_BUILD)/final.v" --top $(TOP) --spef "$(ECO1_FLAT_SPEF)" \
		$(ECO1_MODES) --out $(ECO1_CHECKS)/flat_timing
	scripts/clock_tree.sh --verilog "$(ECO1_BUILD)/final.v $(GROUP_BUILD)/final.v" --top $(TOP) --spef "$(ECO1_FLAT_SPEF)" \
		--scope flat $(ECO1_MODES) --out $(ECO1_CHECKS)/clock_tree
	scripts/hold_buffers.sh --odb $(ECO1_BUILD)/final.odb --spef $(ECO1_BUILD)/final_fast.spef --sdc flow/$(TOP)/func.sdc \
		--liberty $(GROUP_BUILD)/$(GROUP)_fast.lib --pattern '*hold*' --out $(ECO1_CHECKS)/hold_buffers
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(ECO1_BUILD)/final.v --netlist $(GROUP_BUILD)/final.v --top $(TOP) \
		--chains $(ECO1_BUILD)/reports/chains.txt --group-chains $(GROUP_BUILD)/reports/chains.txt --out $(ECO1_CHECKS)/scan_shift
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(ECO1_BUILD)/final.gds --report $(ECO1_CHECKS)/topmetal2_spacing.txt
	scripts/four_state.sh --patch eco/eco1_rtl.patch --out $(ECO1_CHECKS)/four_state
	mkdir -p $(ECO1_CHECKS)
	LEVEL=$(TOP) ODB=$(ECO1_BUILD)/final.odb CHAINS=$(ECO1_BUILD)/reports/chains.txt $(OPENROAD) scripts/floorplan_targets.tcl \
		| tee $(ECO1_CHECKS)/floorplan_targets.log

# HAND-OFF VIEWS
# The top alone, since the partition is that of release 1.0.
handoff-eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final_typ.spef $(GROUP_BUILD)/final.gds $(GROUP_BUILD)/$(GROUP).lef
	scripts/handoff.sh --top-build $(ECO1_BUILD) --top-only --hold-pattern '*hold*' --out $(ECO1_HANDOFF)

# CONTINUOUS INTEGRATION
ci-function-eco1: $(ECO1_SOURCE)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out build/ci/$(TOP)_eco1
