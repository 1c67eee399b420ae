CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# lane registers: tb/nlf_lane_registers_tb.sv drives four lanes' ring nodes and register blocks through ring
# packets, error events and both resets
lane_regs_dir = $(CHECKS_DIR)/lane_regs
lane_regs_release20 = tests/cases/lane_regs/release20.patch
lane_regs_fault = tests/cases/lane_regs/clear_wins.patch
lane_regs_bench = tb/nlf_lane_registers_tb.sv
lane_regs_rtl = rtl/lane/nlf_lane_registers.v rtl/common/nlf_ring_node.v rtl/common/nlf_sync.v
lane_regs_runs = +seed=1,+seed=2
lane_regs_run_names = $(subst +,,$(subst $(comma), ,$(lane_regs_runs)))

# runs the bench on the sources under folder $(1) (rtl/ itself when empty), with its logs under $(2)
define lane_regs_sim
$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(2) SIM_TOP=nlf_lane_registers_tb \
  SIM_BENCH=$(lane_regs_bench) SIM_RTL='$(addprefix $(1),$(lane_regs_rtl))' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(lane_regs_runs)'
endef

# mismatch lines of the bench, as the bad inputs must give them
lane_regs_write_error = : lane [0-3] write of [0-9a-f]{4} to LANE_ERRORS answered with op 3 data 0000, expected op 2 data [0-9a-f]{4} \(
lane_regs_old_lane_id = : lane [0-3] read of LANE_ID answered with op 2 data 4c0[0-3], expected op 2 data 4c1[0-3] \(
lane_regs_count = : lane [0-3] LANE_ERRORS reads [0-9a-f]{4}, expected [0-9a-f]{4} (after a clear with|with no clear)
lane_regs_count_after_event = : lane [0-3] LANE_ERRORS reads [0-9a-f]{4}, expected [0-9a-f]{4} after a clear with an event in its cycle \(
lane_regs_release20_allowed = lane_regs_write_error lane_regs_old_lane_id lane_regs_count
lane_regs_release20_required = lane_regs_write_error lane_regs_old_lane_id
lane_regs_clear_wins_allowed = lane_regs_count_after_event
lane_regs_clear_wins_required = lane_regs_count_after_event

# judges the logs in folder $(1) for bad input $(2): each run must fail with BENCH FAIL lines, every one of a kind
# that lane_regs_$(2)_allowed names, and with a line of each kind that lane_regs_$(2)_required names
define lane_regs_judge
status=0; \
for run in $(lane_regs_run_names); do \
  log=$(1)/$$run.log; \
  if [ ! -f $$log ]; then echo "FAIL $$run: no log at $$log"; status=1; continue; fi; \
  if grep -q '^BENCH PASS$$' $$log; then echo "FAIL $$run: the bench passed"; status=1; continue; fi; \
  fails=$$(grep '^BENCH FAIL ' $$log | grep -v -E '^BENCH FAIL [0-9]+ mismatches$$'); \
  if [ -z "$$fails" ]; then echo "FAIL $$run: no BENCH FAIL line in $$log"; status=1; continue; fi; \
  echo "$$run: $$(printf '%s\n' "$$fails" | wc -l) BENCH FAIL lines"; \
  others=$$(printf '%s\n' "$$fails" | grep -v -E $(foreach kind,$(lane_regs_$(2)_allowed),-e '$($(kind))')); \
  if [ -n "$$others" ]; then printf '%s\n' "$$others" | head -5; echo "FAIL $$run: mismatches of another kind"; status=1; fi; \
  $(foreach kind,$(lane_regs_$(2)_required),line=$$(printf '%s\n' "$$fails" | grep -m 1 -E -e '$($(kind))'); \
    if [ -n "$$line" ]; then echo "  $$line"; else echo "FAIL $$run: no mismatch of the kind $(kind)"; status=1; fi;) \
done; \
exit $$status
endef

.PHONY: lane-regs lane-regs-bad
lane-regs:
	@rm -rf $(lane_regs_dir)/runs && mkdir -p $(lane_regs_dir)/runs
	@$(call lane_regs_sim,,$(lane_regs_dir)/runs) > $(lane_regs_dir)/runs/runs.log 2>&1 \
	  || { tail -12 $(lane_regs_dir)/runs/runs.log; echo "FAIL lane register runs"; exit 1; }
	@grep -E '^(pass|FAIL) ' $(lane_regs_dir)/runs/runs.log
	@echo "the lane registers pass every run"

# Release 2.0's register block (tests/cases/lane_regs/release20.patch) must fail on the error response to
# LANE_ERRORS writes and on LANE_ID, and tests/cases/lane_regs/clear_wins.patch, where the clear wins over the
# event in its cycle, must fail on the count after such a clear alone. A run that does not reach the bench fails
# the target.
lane-regs-bad:
	@rm -rf $(lane_regs_dir)/release20 $(lane_regs_dir)/clear_wins
	@mkdir -p $(lane_regs_dir)/release20/src $(lane_regs_dir)/clear_wins/src
	@cp -r rtl $(lane_regs_dir)/release20/src/ && patch -s -p1 -d $(lane_regs_dir)/release20/src < $(lane_regs_release20)
	@cp -r rtl $(lane_regs_dir)/clear_wins/src/ && patch -s -p1 -d $(lane_regs_dir)/clear_wins/src < $(lane_regs_fault)
	@if $(call lane_regs_sim,$(lane_regs_dir)/release20/src/,$(lane_regs_dir)/release20) > $(lane_regs_dir)/release20/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(lane_regs_dir)/release20/runs.log; echo "the lane register bench passed release 2.0's register block"; \
	  exit 1; fi
	@$(call lane_regs_judge,$(call sim_logs,$(lane_regs_dir)/release20),release20)
	@echo "the lane register bench fails release 2.0's register block on the write response and LANE_ID, as it must"
	@if $(call lane_regs_sim,$(lane_regs_dir)/clear_wins/src/,$(lane_regs_dir)/clear_wins) > $(lane_regs_dir)/clear_wins/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(lane_regs_dir)/clear_wins/runs.log; echo "the lane register bench passed $(lane_regs_fault)"; \
	  exit 1; fi
	@$(call lane_regs_judge,$(call sim_logs,$(lane_regs_dir)/clear_wins),clear_wins)
	@echo "the lane register bench fails $(lane_regs_fault) on the count after a clear with an event, as it must"
