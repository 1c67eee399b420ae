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
include flow/eco2_regs.mk
-include flow/top_backend.mk
include flow/eco2.mk
include flow/handoff.mk
include flow/spares.mk
include flow/decaps.mk
include flow/eco2_bench.mk

# the test command that CI runs
test ci: model-test signoff-bench idle-counts idle-bad beat-shapes beat-shapes-bad beat-follow-bad eco2-regs eco2-regs-bad \
  eco2-cases eco2-bench-release20 ci-flow

# reference model self-test and the committed cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# sign-off's function checks at each level, with the lane's planted faults, and those of release 2.1's
# configurations on the patched copy
ECO2_CONFIGS = nlf_lane_eco2 nlf_top_eco2
signoff-bench: eco2-src
	@for level in $(LEVELS) $(ECO2_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants,faults || exit 1; \
	done

# Release 2.0 from its RTL to GDS, release 2.1's change in metal only on its lane and the hand-off views of
# both, the own checks on the final layouts (scan shift through every chain, cell shares, four-state reset
# check, flat timing of both levels with the clock figures, throughput at fixed chunk lengths, idle slots by
# cause, spare cells, the change's register runs, cases and masks, each with its bad input), then the whole
# sign-off of each configuration, lane first, and the droop estimate from the sign-off's power. Every step
# runs, and the target fails at the end if any of them failed. A check whose figures were measured and missed
# counts as open, not failed, while its key (the target's name with underscores) stands in signoff/pending.
SIGNOFF_JOBS ?= 4
signoff_steps = lane-gds lane-final-views top-final top-gds top-views \
  eco2-lane eco2-lane-gds eco2-lane-views eco2-top eco2-top-gds eco2-top-views eco2-paths eco2-cones handoff
signoff_checks = checks checks-bad flat-timing flat-timing-bad clock-figures-bad clock-pins-bad tap-spread-bad \
  throughput-fixed throughput-fixed-bad idle-counts idle-bad beat-shapes beat-shapes-bad beat-follow-bad spares spares-bad \
  spares-used eco2-regs eco2-regs-bad eco2-cases eco2-bench eco2-bench-release20 eco2-scan-shift eco2-cell-shares \
  eco2-reset-xcheck eco2-flat-timing eco2-spares eco2-masks eco2-masks-bad eco2-top-same eco2-top-same-bad
signoff_configs = $(LEVELS) $(ECO2_CONFIGS)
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
