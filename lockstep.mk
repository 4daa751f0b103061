# LOCKSTEP COMPARISON WITH RELEASE 1.1
# Both releases run side by side in every run of the benches, and every
# output port is compared at every clock edge.
.PHONY: lockstep lockstep-fault ci-lockstep

LOCKSTEP_FLAGS ?=

lockstep:
	scripts/lockstep.sh $(LOCKSTEP_FLAGS) --out build/lockstep/main

# The fault passes only when the comparison itself sees it, not when the
# patch, the build or the bench alone fails.
lockstep-fault:
	status=0; scripts/lockstep.sh $(LOCKSTEP_FLAGS) --patch tests/faults/lockstep_missed_edge.patch \
		--out build/lockstep/fault || status=$$?; \
	test $$status -eq 1 && grep -q ': MISMATCH' build/lockstep/fault/summary.txt

ci-lockstep: lockstep-fault
	scripts/lockstep.sh --out build/ci/lockstep
