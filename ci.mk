# CONTINUOUS INTEGRATION
# Model tests, the function checks of both levels, the lockstep comparison
# with release 1.1, the partition through placement with its floorplan and
# scan targets, and the early constraint checks of both levels.
.PHONY: ci ci-model ci-function ci-floorplan ci-early

ci: ci-model ci-function ci-lockstep ci-flow ci-floorplan ci-early
	@echo "ci: 6 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function:
	signoff run signoff/straw_group.toml --only lock,design,bench,coverage,mutants --out build/ci/straw_group
	signoff run signoff/jodhpur_src.toml --only lock,design,bench,coverage,mutants --out build/ci/jodhpur_src

ci-floorplan: $(BUILD)/$(GROUP)/place.odb scripts/floorplan_targets.tcl
	scripts/utilization.sh --odb $(BUILD)/$(GROUP)/pdn.odb
	LEVEL=$(GROUP) ODB=$(BUILD)/$(GROUP)/place.odb CHAINS=$(BUILD)/$(GROUP)/reports/chains.txt \
		$(OPENROAD) scripts/floorplan_targets.tcl

ci-early: $(BUILD)/$(GROUP)/place_global.odb $(BUILD)/$(TOP)/synth.v
	signoff run signoff/straw_group.toml --early $(BUILD)/$(GROUP)/place_global.odb --out build/ci/straw_group_early
	signoff run signoff/jodhpur_src.toml --early $(BUILD)/$(TOP)/synth.v --out build/ci/jodhpur_src_early
