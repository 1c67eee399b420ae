# nested-list validator and flattener: bench, layout and sign-off
SHELL = /bin/bash
BUILD ?= build
SIGNOFF = signoff
LEVELS = nlf_lane nlf_top

.PHONY: all test ci bench cases model-test signoff-bench signoff-early signoff clean

all: lane-place top-place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/checks.mk
include tools/sim.mk
include flow/beats.mk
include flow/lane_regs.mk
include flow/ring_node.mk
include flow/table_arbiter.mk
include flow/cases.mk
-include flow/top_backend.mk
include flow/handoff.mk
include flow/spares.mk
include flow/decaps.mk

# the test command that CI runs
test ci: model-test cases-check cases-check-bad signoff-bench idle-counts idle-bad beat-shapes beat-shapes-bad \
  beat-follow-bad lane-regs lane-regs-bad ring-node ring-node-bad table-arbiter table-arbiter-bad bench-release21 ci-flow

# reference model self-test and the committed cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# sign-off's function checks at each level, with the lane's planted faults
signoff-bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants,faults || exit 1; \
	done

# Both levels from RTL to GDS and their hand-off views, the own checks on the final layouts (scan shift through
# every chain, cell shares, four-state reset check, flat timing of both levels with the clock figures, throughput
# at fixed chunk lengths, idle slots by cause, spare cells, the directed runs of the lane registers, the ring node
# and the descriptor table, the cases and the runs that release 2.1's RTL must fail, each with its bad input), then the whole sign-off of each level, lane first, and the
# droop estimate from the sign-off's power. Every step runs, and the target fails at the end if any of them failed.
# A check whose figures were measured and missed counts as open, not failed, while its key (the target's name with
# underscores) stands in signoff/pending.
SIGNOFF_JOBS ?= 4
signoff_steps = lane-gds lane-final-views top-final top-gds top-views handoff
signoff_checks = checks checks-bad flat-timing flat-timing-bad clock-figures-bad clock-pins-bad tap-spread-bad \
  throughput-fixed throughput-fixed-bad idle-counts idle-bad beat-shapes beat-shapes-bad beat-follow-bad spares spares-bad \
  spares-used lane-regs lane-regs-bad ring-node ring-node-bad table-arbiter table-arbiter-bad cases-check cases-check-bad \
  bench-release21
signoff_configs = $(LEVELS)
signoff:
	@status=0; \
	for step in $(signoff_steps); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; exit 1; }; \
	done; \
	for step in $(signoff_checks); do \
	  $(MAKE) --no-print-directory -k $$step CHECK_STAGE=final && continue; \
	  key=$$(echo $$step | tr - _); \
	  if grep -q "^$$key " signoff/pending 2>/dev/null && [ "$$(tail -n 1 $(CHECKS_DIR)/$$key.txt 2>/dev/null)" = "MISSED" ]; then \
	    echo "OPEN $$step (signoff/pending)"; \
	  else \
	    echo "FAIL $$step"; status=1; \
	  fi; \
	done; \
	for level in $(signoff_configs); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || { echo "FAIL signoff of $$level"; status=1; }; \
	done; \
	for step in droop droop-bad; do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/nlf_lane $(BUILD)/nlf_top $(BUILD)/sim $(BUILD)/signoff
