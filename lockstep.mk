# LOCKSTEP COMPARISON WITH RELEASE 1.1
# Both releases run side by side in every run of the benches, and every
# output port is compared at every clock edge.
.PHONY: lockstep lockstep-fault lockstep-unmended lockstep-frame-buffer lockstep-frame-buffer-fault ci-lockstep

LOCKSTEP_FLAGS ?=

lockstep:
	scripts/lockstep.sh $(LOCKSTEP_FLAGS) --out build/lockstep/main

# The fault passes only when the comparison itself sees it, not when the
# patch, the build or the bench alone fails.
lockstep-fault:
	status=0; scripts/lockstep.sh $(LOCKSTEP_FLAGS) --patch tests/faults/lockstep_missed_edge.patch \
		--out build/lockstep/fault || status=$$?; \
	test $$status -eq 1 && grep -q ': MISMATCH' build/lockstep/fault/summary.txt

# Against release 1.1 as signed off, the runs that put a trigger in the last
# two clk_bx edges of a core reset must differ, and only those.
LOCKSTEP_UNMENDED_RUNS := numbers reset_sweep_trigger

lockstep-unmended:
	status=0; scripts/lockstep.sh $(LOCKSTEP_FLAGS) --unmended --out build/lockstep/unmended || status=$$?; \
	test $$status -eq 1 && \
	test "$$(sed -n 's/^lockstep jodhpur_src.jodhpur_src_tb test=\([a-z_]*\)[^:]*: MISMATCH.*/\1/p' build/lockstep/unmended/summary.txt | sort | xargs)" \
		= "$(LOCKSTEP_UNMENDED_RUNS)" && \
	test "$$(grep -c ': MISMATCH' build/lockstep/unmended/summary.txt)" -eq $(words $(LOCKSTEP_UNMENDED_RUNS)) && \
	! grep -q ': FAIL' build/lockstep/unmended/summary.txt

# FRAME BUFFER UNIT CHECK
# Both frame buffers behind the top's clock control, with core resets just
# after reads, comparing the ports and the gated registers at every edge.
lockstep-frame-buffer:
	tests/lockstep/frame_buffer_lockstep.sh --out build/lockstep/frame_buffer

# Capture gates that a core reset closes before the last clk_up edge
lockstep-frame-buffer-fault:
	status=0; tests/lockstep/frame_buffer_lockstep.sh --patch tests/lockstep/frame_buffer_capture_reset.patch \
		--out build/lockstep/frame_buffer_fault || status=$$?; \
	test $$status -eq 1 && grep -q 'mismatches of captured_data' build/lockstep/frame_buffer_fault/run.log

ci-lockstep: lockstep-fault lockstep-unmended lockstep-frame-buffer lockstep-frame-buffer-fault
	scripts/lockstep.sh --out build/ci/lockstep
